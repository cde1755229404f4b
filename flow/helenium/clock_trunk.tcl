source $::env(PROJECT_DIR)/flow/helenium/trunk.tcl

# The partitions' own trees are about as long as the trunk, so the top's
# tree starts behind a few buffers to land its leaves with theirs.
set root_net [lindex $::held_partition_clocks 0 1]
set tree_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_loads $iterm
  }
}
lassign [[[lindex $tree_loads 0] getInst] getLocation] delay_x delay_y
set previous $root_net
for {set stage 0} {$stage < $::env(TOP_TREE_DELAY_STAGES)} {incr stage} {
  set previous [trunk_buffer clock_tree_delay$stage $::env(TRUNK_BUFFER) $delay_x $delay_y $previous]
  $previous setSigType CLOCK
}
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $previous
}

set taps [lmap held $::held_partition_clocks {lindex $held 0}]
foreach net [build_trunk $root_net $taps clock_trunk $::env(TRUNK_BUFFER)] {
  $net setSigType CLOCK
}
utl::report "Clock trunk: four partition taps behind seven trunk buffers, the top's tree behind $::env(TOP_TREE_DELAY_STAGES)"
