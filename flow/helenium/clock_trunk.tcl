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

# The configuration registers hang behind the divider, its clock-to-output,
# the clock mux and a tree of their own. Clocked from a leaf of the top's
# tree they arrived about 180 ps after the flops on clk, so the divider is
# clocked from the nearest partition tap instead, which arrives about as
# early as the divider's own path is long.
set dividers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_clocking.divided[$]*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend dividers $inst
  }
}
if {[llength $dividers] != 1} {
  utl::error FLW 921 "expected one divider flop, found [llength $dividers]"
}
set divider_clock [[lindex $dividers 0] findITerm CLK]
lassign [$divider_clock getAvgXY] found divider_x divider_y
set nearest ""
foreach held $::held_partition_clocks {
  set tap [[ord::get_db_block] findInst clock_trunk_tap_[[[lindex $held 0] getInst] getName]]
  lassign [$tap getLocation] x y
  set distance [expr {abs($x - $divider_x) + abs($y - $divider_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $tap
    set nearest_distance $distance
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
if {$nearest_distance > 60 * $dbu} {
  utl::error FLW 922 "the divider lies [expr {$nearest_distance / $dbu}] um from the nearest partition tap"
}
$divider_clock disconnect
$divider_clock connect [[$nearest findITerm Y] getNet]
utl::report "Clock trunk: the divider is clocked from [$nearest getName], [expr {$nearest_distance / double($dbu)}] um away"
