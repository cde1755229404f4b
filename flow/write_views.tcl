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

  # The core is an even number of rows, so mirrored about its x axis the
  # block has the same rail at both edges and keeps its M5 straps in place.
  # The abstract writer gives no symmetry, which would allow R0 alone.
  set file [open $::env(VIEW_LEF)]
  set text [read $file]
  close $file
  set rows [expr {[llength [[ord::get_db_block] getRows]]}]
  if {$rows % 2 != 0} {
    utl::error FLW 930 "the core has $rows rows, so a mirrored copy would swap its rails"
  }
  set count [regsub {\n(\s*)CLASS BLOCK ;\n} $text "\n\\1CLASS BLOCK ;\n\\1SYMMETRY X ;\n" text]
  if {$count != 1} {
    utl::error FLW 931 "no CLASS BLOCK line in $::env(VIEW_LEF)"
  }
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file $text
  close $file
}
