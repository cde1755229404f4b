proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "CLOCK RESET PATHS FAIL: $text"
  exit 1
}

# libraries at the slow corner, the macros last
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*]]
lappend libs $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib
foreach lib $libs {
  if {![file exists $lib]} {
    fail "no library $lib"
  }
  read_liberty $lib
}

# the top with its partitions linked in, so that paths into the partitions are seen
set port_netlist [setting CLOCK_RESET_PORT_NETLIST build/helenium_port/synth.v]
set top_netlist [setting CLOCK_RESET_TOP_NETLIST build/helenium/synth.v]
foreach netlist [list $port_netlist $top_netlist] {
  if {![file exists $netlist]} {
    fail "no netlist $netlist"
  }
  read_verilog $netlist
}
link_design helenium

# every input of a macro or clock gate that Liberty calls a clock, every
# register clock pin and the forwarded clock
set gates [get_cells -hierarchical -filter "is_clock_gate"]
set macros [get_cells -hierarchical -filter "is_memory"]
set clock_sinks [all_registers -clock_pins]
foreach pin [get_pins -quiet -of_objects [concat $gates $macros] -filter "direction == input"] {
  if {[get_property $pin is_clock]} {
    lappend clock_sinks $pin
  }
}
lappend clock_sinks [get_ports axi_clk]

# gate enables
set enable_sinks {}
foreach pin [get_pins -quiet -of_objects $gates -filter "direction == input"] {
  if {![get_property $pin is_clock]} {
    lappend enable_sinks $pin
  }
}
if {[llength $gates] == 0 || [llength $enable_sinks] == 0} {
  fail "no clock gate found"
}

# registers whose outputs reach a clock or an enable through combinational cells alone
set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] $register
}
set sources {}
foreach {role sinks} [list clock $clock_sinks "gate enable" $enable_sinks] {
  foreach pin [get_fanin -to $sinks -flat] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_full_name [$pin instance]]
    if {[dict exists $registers $cell]} {
      dict lappend sources $cell $role
    }
  }
}
foreach role {clock "gate enable"} {
  if {[lsearch [concat {*}[dict values $sources]] $role] < 0} {
    fail "no register drives a $role"
  }
}
# their data and asynchronous inputs
set endpoints {}
dict for {cell roles} $sources {
  puts [format "%-14s %s" [join [lsort -unique $roles] ", "] $cell]
  foreach pin [get_pins -of_objects [dict get $registers $cell] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend endpoints $pin
    }
  }
}

# An arrival through a synchronizer's asynchronous clear to its output is the
# reset asserting at any time, so those arcs are followed.
set sta_preset_clear_arcs_enabled 1
set resets [get_ports {rst_n cfg_rst_n p*_lnk_rst_n}]
if {[llength $resets] != 6} {
  fail "expected six reset ports, found [llength $resets]"
}
set reached {}
foreach path [find_timing_paths -from $resets -to $endpoints -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
  lappend reached [get_full_name [$path pin]]
}
if {[llength $reached] > 0} {
  report_checks -from $resets -to $endpoints -unconstrained -group_path_count 1000 -endpoint_path_count 1
  foreach pin $reached {
    puts "reset path into $pin"
  }
  fail "[llength $reached] reset paths reach a clock or gate enable register without a register on its clock"
}
puts "CLOCK RESET PATHS PASS: no reset path into the [dict size $sources] registers that make a clock or a gate enable"
