# Routing repair after detailed routing. The router can end with a few
# markers where a pin sits hemmed in by a macro's obstruction or a supply
# strap. The signal nets named at those markers lose their wires and are
# routed again on the finished database, with placement, fill and every
# other wire kept. The stage fails if markers remain. The slew repair
# follows on the same database.

set odb_file $::env(RESULTS_DIR)/5_route.odb
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
set repair_report $::env(REPORTS_DIR)/5_4_route_repair.rpt
set rounds 5

proc marker_nets {file} {
  set nets {}
  set boxes {}
  set count 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          lappend nets $name
        }
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $in
  return [list $count [lsort -unique $nets] $boxes]
}

# signal nets with a pin within the distance of a marker, in microns
proc nets_near {boxes distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near {}
    foreach marker $boxes {
      lassign [lmap value $marker {expr {round($value * $dbu)}}] x0 y0 x1 y1
      set reach [expr {round($distance * $dbu)}]
      if {[$box xMin] <= $x1 + $reach && [$box xMax] >= $x0 - $reach && [$box yMin] <= $y1 + $reach && [$box yMax] >= $y0 - $reach} {
        lappend near [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
      }
    }
    if {![llength $near]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      foreach window $near {
        lassign $window x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lappend nets [$net getName]
          break
        }
      }
    }
  }
  return [lsort -unique $nets]
}

if {![file readable $drc_file]} {
  puts "Error: routing repair: no marker report $drc_file"
  exit 1
}
lassign [marker_nets $drc_file] markers nets boxes
set out [open $repair_report w]
puts $out "router markers: $markers"
if {$markers == 0} {
  puts $out "routing repair: no markers"
} elseif {[llength $nets] == 0} {
  puts $out "routing repair: FAIL, $markers markers name no signal net"
  close $out
  exit 1
}

read_db $odb_file
set block [ord::get_db_block]

# the global router's layers and capacities as in the flow
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# From the second round on, the nets with pins near the markers lose their
# wires as well, since a pin hemmed in by its neighbours' wires stays so
# while only its own net is routed again.
for {set round 1} {$round <= $rounds && $markers > 0} {incr round} {
  if {$round > 1} {
    set nets [lsort -unique [concat $nets [nets_near $boxes [expr {3.0 * ($round - 1)}]]]]
  }
  puts $out "round $round: rerouting [join $nets {, }]"
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts $out "routing repair: FAIL, no net $name"
      close $out
      exit 1
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set round_report [file rootname $repair_report].round$round.rpt
  detailed_route -output_drc $round_report -droute_end_iter 64 -verbose 1
  lassign [marker_nets $round_report] markers nets boxes
  puts $out "round $round: $markers markers left"
}

if {$markers > 0} {
  puts $out "routing repair: FAIL, $markers markers left after $rounds rounds"
  close $out
  exit 1
}
source $::env(PROJECT_DIR)/flow/slew_repair.tcl
write_db $odb_file
puts $out "routing repair: PASS"
close $out
