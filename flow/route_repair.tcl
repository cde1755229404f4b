# Routing repair after detailed routing. The router can end with a few
# markers where a pin sits hemmed in by a macro's obstruction or a supply
# strap. The signal nets named at those markers lose their wires and are
# routed again on the finished database, with placement, fill and every
# other wire kept. The stage fails if markers remain, and changes nothing
# when the router ended clean.

set odb_file $::env(RESULTS_DIR)/5_route.odb
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
set repair_report $::env(REPORTS_DIR)/5_4_route_repair.rpt
set rounds 3

proc marker_nets {file} {
  set nets {}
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
  }
  close $in
  return [list $count [lsort -unique $nets]]
}

if {![file readable $drc_file]} {
  puts "Error: routing repair: no marker report $drc_file"
  exit 1
}
lassign [marker_nets $drc_file] markers nets
set out [open $repair_report w]
puts $out "router markers: $markers"
if {$markers == 0} {
  puts $out "routing repair: nothing to repair"
  close $out
  exit 0
}
if {[llength $nets] == 0} {
  puts $out "routing repair: FAIL, $markers markers name no signal net"
  close $out
  exit 1
}

read_db $odb_file
set block [ord::get_db_block]

# the global router's layers and capacities as in the flow
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)

for {set round 1} {$round <= $rounds && $markers > 0} {incr round} {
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
  lassign [marker_nets $round_report] markers nets
  puts $out "round $round: $markers markers left"
}

if {$markers > 0} {
  puts $out "routing repair: FAIL, $markers markers left after $rounds rounds"
  close $out
  exit 1
}
write_db $odb_file
puts $out "routing repair: PASS"
close $out
