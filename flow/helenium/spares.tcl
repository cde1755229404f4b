set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The mix repeats every ten spares. AND2 comes twice because most fixes
# qualify a next state or an enable with one more term, as ECO 1 does, and
# INV comes twice because it turns any other spare into its complement and,
# with AO22, makes a 2:1 mux.
set mix {
  and2 AND2x2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  or2 OR2x2_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
}
foreach name [concat [dict values $mix] TIELOx1_ASAP7_75t_L] {
  if {[$db findMaster $name] eq "NULL"} {
    utl::error FLW 940 "spare cell $name is not in the libraries"
  }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# own cells, taps included, and the area that they fill after global
# placement on a grid of 1 um, summed from the south-west corner
set own_cells 0
array set filled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr own_cells
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $dbu}],[expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $dbu}]
  if {![info exists filled($key)]} {
    set filled($key) 0
  }
  incr filled($key) [expr {[$master getWidth] * [$master getHeight]}]
}
set spares_wanted [expr {int(ceil($own_cells * $::env(SPARE_PERCENT) / 100.0))}]
set columns [expr {[$core dx] / $dbu + 1}]
set rows [expr {[$core dy] / $dbu + 1}]
set summed [list [lrepeat [expr {$columns + 1}] 0]]
for {set row 0} {$row < $rows} {incr row} {
  set below [lindex $summed end]
  set line {0}
  set running 0
  for {set column 0} {$column < $columns} {incr column} {
    if {[info exists filled($column,$row)]} {
      incr running $filled($column,$row)
    }
    lappend line [expr {$running + [lindex $below [expr {$column + 1}]]}]
  }
  lappend summed $line
}

# The top's logic stands where its cells fill a tenth or more of the 5 um
# square around a point. Partitions, macros and their halos are kept clear
# as well, since a square at their edge can pass.
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_out [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend keep_out [$blockage getBBox]
}
set logic_area 0
for {set row 0} {$row < $rows} {incr row} {
  set south [expr {max($row - 2, 0)}]
  set north [expr {min($row + 3, $rows)}]
  set south_line [lindex $summed $south]
  set north_line [lindex $summed $north]
  for {set column 0} {$column < $columns} {incr column} {
    set west [expr {max($column - 2, 0)}]
    set east [expr {min($column + 3, $columns)}]
    set area [expr {[lindex $north_line $east] - [lindex $north_line $west] - [lindex $south_line $east] + [lindex $south_line $west]}]
    if {10 * $area >= ($north - $south) * ($east - $west) * $dbu * $dbu} {
      set logic($column,$row) 1
      incr logic_area
    }
  }
}

if {$spares_wanted == 0 || $logic_area == 0} {
  utl::error FLW 942 "no spares to place: $spares_wanted wanted over $logic_area um2 of logic"
}

# The lattice pitch shrinks from that of an even share of the logic's area
# until the lattice points over the logic are as many as wanted.
set pitch [expr {int(1.1 * $dbu * sqrt(double($logic_area) / $spares_wanted))}]
while {1} {
  set points {}
  for {set row 0} {($row + 0.5) * $pitch < [$core dy]} {incr row} {
    set y [expr {[$core yMin] + int(($row + 0.5) * $pitch)}]
    for {set column 0} {($column + 0.5) * $pitch < [$core dx]} {incr column} {
      set x [expr {[$core xMin] + int(($column + 0.5) * $pitch)}]
      if {![info exists logic([expr {($x - [$core xMin]) / $dbu}],[expr {($y - [$core yMin]) / $dbu}])]} {
        continue
      }
      set clear 1
      foreach box $keep_out {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend points [list $x $y [expr {($column + 3 * $row) % 10}] $row $column]
      }
    }
  }
  if {[llength $points] >= $spares_wanted} {
    break
  }
  set pitch [expr {$pitch - $dbu / 100}]
}

# spares on the lattice points, legalized later with the rest
set count 0
set types [dict create]
set groups [dict create]
foreach point $points {
  lassign $point x y slot row column
  set type [lindex $mix [expr {2 * $slot}]]
  set master [$db findMaster [lindex $mix [expr {2 * $slot + 1}]]]
  set spare [odb::dbInst_create $block $master spare_${count}_$type]
  $spare setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $spare setPlacementStatus PLACED
  dict lappend groups [expr {$row / 3}],[expr {$column / 3}] [list $spare $row $column]
  dict incr types $type
  incr count
}

# The spares of each block of three by three lattice points share one tie
# cell, beside the spare nearest the block's middle, and every input is on
# its low output, so the ties add about a fifth of the cells that one for
# each spare would.
set ties 0
dict for {key members} $groups {
  set tie [odb::dbInst_create $block $tie_master spare_tie_$ties]
  set low [odb::dbNet_create $block spare_tie_${ties}_low]
  [$tie findITerm L] connect $low
  set middle ""
  foreach member $members {
    lassign $member spare row column
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    set offset [expr {abs($row % 3 - 1) + abs($column % 3 - 1)}]
    if {$middle eq "" || $offset < $middle_offset} {
      set middle $spare
      set middle_offset $offset
    }
  }
  lassign [$middle getLocation] x y
  $tie setLocation [expr {$x - [$tie_master getWidth]}] $y
  $tie setPlacementStatus PLACED
  incr ties
}
global_connect

# Repair would otherwise size the spares, take them out as dead logic and
# give every input a tie cell of its own.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_tie_*_low]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    utl::error FLW 941 "spare [$inst getName] is not marked don't-touch"
  }
}

utl::report [format "Spares: %d for %d own cells, at a pitch of %.3f um over %d um2 of logic, %s, with %d tie cells" \
  $count $own_cells [expr {double($pitch) / $dbu}] $logic_area [join [lmap {type number} $types {list $number $type}] {, }] $ties]
