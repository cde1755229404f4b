foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
if {$::env(VIEW_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
# The core clock is written with its tree, so that the top times its
# boundary paths against the partition's own leaves. The link clock stays
# ideal: its port budgets count from the mean arrival at the partition's
# link registers, which the top cannot see inside the block.
if {$::env(VIEW_CLOCKS) eq "propagated"} {
  set_propagated_clock [get_clocks clk]
  unset_propagated_clock [get_clocks lnk_clk]
}
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# the top adds its own source latency, so the view starts at the pin
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_LIB)
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
