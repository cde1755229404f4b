# Slew repair on the routed database. The repair before routing sees
# estimated wires, so a long routed wire can leave a sink over the slew
# limit. Such a sink gets a buffer halfway along its wire, the new cell is
# legalized with every other cell held, and only the two nets are routed
# again. Sourced by the routing repair with its database open.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

proc slew_violators {} {
  set spef $::env(RESULTS_DIR)/5_4_slew_repair.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set report $::env(REPORTS_DIR)/5_4_slew_repair_slews.rpt
  report_check_types -max_slew -violators -digits 4 > $report
  set in [open $report]
  set text [read $in]
  close $in
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set violators [slew_violators]
puts $out "slew repair: [llength $violators] sinks over the limit: [join $violators {, }]"
if {[llength $violators] == 0} {
  return
}

remove_fillers
set nets {}
set index 0
foreach name $violators {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
    puts $out "slew repair: FAIL, $name is not an instance pin"
    close $out
    exit 1
  }
  set sink [[$block findInst $inst_name] findITerm $term_name]
  set net [$sink getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts $out "slew repair: FAIL, the net of $name has no driving cell"
    close $out
    exit 1
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$sink getAvgXY] found sink_x sink_y
  set x [expr {($driver_x + $sink_x) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sink_y) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell $::env(SLEW_REPAIR_BUFFER) -load_pins [list $name] \
    -location [list $x $y] -buffer_name slew_repair_$index -net_name slew_repair_$index]
  lappend nets [$net getName] [[$sink getNet] getName]
  incr index
}

# only the new buffers move
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match slew_repair_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect

global_route -start_incremental
foreach name $nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set slew_report $::env(REPORTS_DIR)/5_4_slew_repair_drc.rpt
detailed_route -output_drc $slew_report -droute_end_iter 64 -verbose 1
lassign [marker_nets $slew_report] markers marker_nets boxes
puts $out "slew repair: $index buffers, $markers router markers left"
if {$markers > 0} {
  puts $out "slew repair: FAIL, $markers router markers left"
  close $out
  exit 1
}
set left [slew_violators]
if {[llength $left]} {
  puts $out "slew repair: FAIL, [llength $left] sinks still over the limit: [join $left {, }]"
  close $out
  exit 1
}
