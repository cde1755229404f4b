source $::env(PROJECT_DIR)/flow/pins.tcl

# east edge: each link port level with its own partition, transmit above,
# receive below, as on the partition's east edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
}

# West edge faces the home agent: requests on the north half, where the
# intake stands, responses on the south half, down to the data buffer, and
# the clock between them. Valids, readies, credits and scan stand next to the
# clock, because the first wake the regional gates, whose enable flops sit
# near the middle, and scan reaches every partition; the wide data buses take
# the far ends.
place_edge left \
  {{rsp_valid rsp_credit rsp_dat_valid rsp_dat_credit rsp_dat_last rsp_dat_id*} {scan_*} {rsp_data*} {rsp_dat_data*}} \
  {clk rst_n} \
  {{req_valid req_ready} {req_data*}}

# north edge: configuration, reads to the west of the clock, writes to the east
place_edge top {{axi_ar* axi_r*}} {axi_clk cfg_rst_n} {{axi_aw* axi_w* axi_b*}}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
