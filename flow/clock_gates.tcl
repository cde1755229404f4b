set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each regional gate stands at its tap: at the clock pin where the level
# names one, else at the middle of the flops that it drives. Its enable flop
# is placed right beside it, so that only that short hop sees the gate's
# early clock.
proc move_to {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

set clock_pin ""
if {[info exists ::env(GATE_CLOCK_PIN)]} {
  set clock_pin [$block findBTerm $::env(GATE_CLOCK_PIN)]
}
set core [$block getCoreArea]
set gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set enable_net [[$gate findITerm ENA] getNet]
  set enable_flop ""
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set enable_flop [$iterm getInst]
    }
  }

  if {$clock_pin ne ""} {
    lassign [$clock_pin getFirstPinLocation] x y
    set x [expr {max($x, [$core xMin]) + 0.5 * $dbu}]
  } else {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    set x [expr {$sum_x / max($count, 1)}]
    set y [expr {$sum_y / max($count, 1)}]
  }
  move_to $gate $x $y
  if {$enable_flop ne ""} {
    move_to $enable_flop [expr {$x + [[$gate getMaster] getWidth]}] $y
  }
  incr gates
}
utl::report "Regional gates: $gates placed at their taps with their enable flops"
