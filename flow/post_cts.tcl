set block [ord::get_db_block]

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# leaf nets below a clock net: nets whose loads are flop clock pins
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        incr flops
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each register file gets a clock buffer of its own beside its pins, fed
# from the parent of the nearest register leaf of the tree that it came
# from. It is then clocked with the flops around it, and adds no load to
# their leaf.
set macro_pins [dict create]
foreach held $::held_macro_clocks {
  lassign $held iterm root
  dict lappend macro_pins [[$iterm getInst] getName] $held
}
set hung 0
dict for {name pins} $macro_pins {
  lassign [lindex $pins 0] iterm root
  lassign [iterm_location $iterm] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [iterm_location $driver] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  set feed $root
  if {$best ne ""} {
    set feed [$best getNet]
    set parent [[$best getInst] findITerm A]
    if {$parent ne "NULL" && [$parent getNet] ne "NULL"} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] clock_macro_$hung]
      $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$parent getNet]
      set feed [odb::dbNet_create $block clock_macro_${hung}_out]
      $feed setSigType CLOCK
      [$buffer findITerm Y] connect $feed
    }
  }
  foreach held $pins {
    [lindex $held 0] connect $feed
  }
  incr hung
}
utl::report "Clock tree: [llength $::held_macro_clocks] register-file clock pins of $hung macros hung beside register leaves"

if {[llength $::held_partition_clocks]} {
  source $::env(PROJECT_DIR)/flow/helenium/clock_trunk.tcl
}

# Port delays count from the mean arrival at the registers, which exists only
# now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
