proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $output
  return $output
}

# A balanced trunk from a net to one pin on each of the four partitions:
# a buffer at the middle of the strip, a split level with the middle of
# each pair of partitions and a buffer beside each pin. The partitions are
# equal and evenly stacked, so the four branches are the same length.
# Returns the trunk's buffer outputs.
proc build_trunk {source pins prefix master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set taps {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend taps [list $iterm $y]
  }
  set taps [lsort -integer -decreasing -index 1 $taps]
  if {[llength $taps] != 4} {
    utl::error FLW 920 "a trunk needs one pin on each of four partitions, found [llength $taps]"
  }
  set tap_x [expr {[[[[lindex $taps 0 0] getInst] getBBox] xMin] - 3.0 * $dbu}]
  set strip_middle [expr {([$core xMin] + $tap_x) / 2.0}]
  set stack_middle [expr {([lindex $taps 0 1] + [lindex $taps end 1]) / 2.0}]

  set outputs {}
  set middle [trunk_buffer ${prefix}_middle $master $strip_middle $stack_middle $source]
  lappend outputs $middle
  foreach pair {0 1} {
    set upper [lindex $taps [expr {2 * $pair}]]
    set lower [lindex $taps [expr {2 * $pair + 1}]]
    set split_y [expr {([lindex $upper 1] + [lindex $lower 1]) / 2.0}]
    set split [trunk_buffer ${prefix}_split$pair $master $tap_x $split_y $middle]
    lappend outputs $split
    foreach tap [list $upper $lower] {
      lassign $tap iterm y
      $iterm disconnect
      set tap_net [trunk_buffer ${prefix}_tap_[[$iterm getInst] getName] $master $tap_x $y $split]
      $iterm connect $tap_net
      lappend outputs $tap_net
    }
  }
  return $outputs
}
