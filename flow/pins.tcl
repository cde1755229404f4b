proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]
}

# Interfaces are stacked along a stretch of an edge (from and to in microns)
# from its middle outward: the middle group centred, the others below and
# above it, each an ordered group with bits ascending. The groups of each
# half share its length in proportion to their pins, and the middle group
# takes the spacing of the fuller half.
proc place_stretch {edge from to below middle above} {
  set centre_names [port_names $middle]
  set middle_point [expr {($from + $to) / 2.0}]
  set half [expr {($to - $from) / 2.0}]
  foreach side {below above} {
    set count [expr {[llength $centre_names] / 2.0}]
    foreach patterns [set $side] {
      set count [expr {$count + [llength [port_names $patterns]]}]
    }
    set spacing($side) [expr {$half / $count}]
  }

  set centre_half [expr {[llength $centre_names] * min($spacing(below), $spacing(above)) / 2}]
  set_io_pin_constraint -pin_names $centre_names -group -order \
    -region [format "%s:%.3f-%.3f" $edge [expr {$middle_point - $centre_half}] [expr {$middle_point + $centre_half}]]
  set end [expr {$middle_point - $centre_half}]
  foreach patterns $below {
    set names [port_names $patterns]
    set start [expr {$end - [llength $names] * $spacing(below)}]
    set_io_pin_constraint -pin_names $names -group -order -region [format "%s:%.3f-%.3f" $edge $start $end]
    set end $start
  }
  set start [expr {$middle_point + $centre_half}]
  foreach patterns $above {
    set names [port_names $patterns]
    set end [expr {$start + [llength $names] * $spacing(above)}]
    set_io_pin_constraint -pin_names $names -group -order -region [format "%s:%.3f-%.3f" $edge $start $end]
    set start $end
  }
}

# the whole edge, less 4% at each corner
proc place_edge {edge below middle above} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$edge in {left right}} {
    set length [expr {double([$die dy]) / $dbu}]
  } else {
    set length [expr {double([$die dx]) / $dbu}]
  }
  place_stretch $edge [expr {0.04 * $length}] [expr {0.96 * $length}] $below $middle $above
}
