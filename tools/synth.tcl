set_thread_count $::env(THREADS)

# libraries, slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# design
set rtl_args [list -top $::env(SYNTH_TOP) -include rtl]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_args -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_args -blackbox $module
}
read_rtl {*}$rtl_args $::env(SYNTH_FILES)

# registers keep their names and polarity so that sign-off can pair them with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design
set_dont_touch [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# budgets that only synthesis reads, in a file beside the level's constraints
set budgets [file join [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_TOP).synth.sdc]
if {[file exists $budgets]} {
  read_sdc $budgets
}

synthesize -stages $::env(SYNTH_STAGES)

set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 10 > $reports/paths.txt
write_netlist $::env(SYNTH_NETLIST)
