source $::env(PROJECT_DIR)/flow/pins.tcl

# east edge: each link port level with its own partition, transmit above,
# receive below, as on the partition's east edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stack_bottom {}
set stack_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "helenium_port"} {
    continue
  }
  set port [[lindex [[[$inst findITerm lnk_clk] getNet] getBTerms] 0] getName]
  set prefix [string range $port 0 [string first _ $port]]
  set box [$inst getBBox]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  set corner [expr {0.04 * ($top - $bottom)}]
  place_stretch right [expr {$bottom + $corner}] [expr {$top - $corner}] \
    [list ${prefix}rx_*] [list ${prefix}lnk_clk ${prefix}lnk_rst_n] [list ${prefix}tx_*]
  set stack_bottom [expr {$stack_bottom eq "" ? $bottom : min($stack_bottom, $bottom)}]
  set stack_top [expr {$stack_top eq "" ? $top : max($stack_top, $top)}]
}

# west edge faces the home agent: requests above the clock, responses below,
# along the height of the stack, so that the clock pin stays level with the
# trunk's middle
set corner [expr {0.04 * ($stack_top - $stack_bottom)}]
place_stretch left [expr {$stack_bottom + $corner}] [expr {$stack_top - $corner}] \
  {{rsp_*} {scan_*}} {clk rst_n} {{req_*}}

# north edge: configuration, reads to the west of the clock, writes to the east
place_edge top {{axi_ar* axi_r*}} {axi_clk cfg_rst_n} {{axi_aw* axi_w* axi_b*}}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
