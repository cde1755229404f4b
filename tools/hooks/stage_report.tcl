define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(SPEF_FILE) ne ""} {
  read_spef -corner slow $::env(SPEF_FILE)
  read_spef -corner fast $::env(SPEF_FILE)
} elseif {$::env(PARASITICS) eq "global_routing"} {
  read_guides $::env(GUIDE_FILE)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set reports $::env(REPORT_DIR)
file mkdir $reports
report_wns -digits 1 > $reports/wns.txt
report_tns -digits 1 > $reports/tns.txt
set file [open $reports/hold.txt w]
foreach scene {slow fast} {
  with_output_to_variable text {report_checks -path_delay min -scenes $scene -group_path_count 1 -format slack_only -digits 1}
  puts $file "$scene [string trim $text]"
}
close $file
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/worst_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/worst_hold_paths.txt
report_clock_skew -digits 1 > $reports/skew.txt
report_design_area > $reports/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
puts "[string trim [read [open $reports/wns.txt]]] / [string trim [read [open $reports/tns.txt]]] / hold: [string map {\n " "} [string trim [read [open $reports/hold.txt]]]]"
