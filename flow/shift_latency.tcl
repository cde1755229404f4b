foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SHIFT_SDC)
set_propagated_clock [all_clocks]

# the link flops: every flop whose clock traces back to the link clock mux
set block [ord::get_db_block]
set mux [$block findInst $::env(VIEW_LINK_MUX)]
if {$mux eq "NULL"} {
  error "no instance $::env(VIEW_LINK_MUX)"
}

proc fed_by {inst mux} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {$driver eq $mux} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set early {}
set late {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_name [$pin instance]]]
  if {$inst ne "NULL" && [fed_by $inst $mux]} {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
}
if {![llength $late]} {
  error "no flop behind $::env(VIEW_LINK_MUX)"
}

# latency from the clock pin, in ps, midway over the link flops
set clock_pin [get_ports clk]
set pin_early [get_property $clock_pin arrival_min_rise]
set pin_late [get_property $clock_pin arrival_max_rise]
set mean_early [expr {[tcl::mathop::+ {*}$early] / [llength $early] - $pin_early}]
set mean_late [expr {[tcl::mathop::+ {*}$late] / [llength $late] - $pin_late}]

set file [open $::env(VIEW_LATENCY) w]
puts $file [format "early %.1f\nlate %.1f\nflops %d" $mean_early $mean_late [llength $late]]
close $file
puts [format "shift link latency from clk: early %.1f ps, late %.1f ps over %d flops" $mean_early $mean_late [llength $late]]
