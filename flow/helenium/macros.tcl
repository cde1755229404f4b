set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [$db findMaster helenium_port]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)
set channel $::env(CHANNEL_WIDTH)
set site [[lindex [$block getRows] 0] getSite]
set grid [list $core_left $core_bottom \
  [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]]

# fixed, with its corner snapped to the sites and rows of the core
proc place_fixed {inst x y orientation grid} {
  lassign $grid left bottom site_width row_height
  set x [expr {$left + round(($x - $left) / $site_width) * $site_width}]
  set y [expr {$bottom + round(($y - $bottom) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# A register file's pins are small squares on M4 at its edge. Where an M5
# track crosses them, the router takes the pin from above, at the edge of the
# macro's obstruction, and fails its spacing rules there, so the pin column
# is moved by whole sites to lie midway between two M5 tracks.
proc between_tracks {inst x orientation grid} {
  lassign $grid left bottom site_width row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
  lassign [$tracks getGridPatternX 0] origin count step
  set origin [expr {double($origin) / $dbu}]
  set step [expr {double($step) / $dbu}]
  set master [$inst getMaster]
  set pin [lindex [[lindex [[$master findMTerm wdata_in\[0\]] getMPins] 0] getGeometry] 0]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  if {$orientation eq "MY"} {
    set pin_x [expr {double([$master getWidth]) / $dbu - $pin_x}]
  }
  set x [expr {$left + round(($x - $left) / $site_width) * $site_width}]
  set best $x
  set best_error $step
  for {set sites 0} {$sites < 8} {incr sites} {
    set candidate [expr {$x + $sites * $site_width}]
    set phase [expr {fmod($candidate + $pin_x - $origin, $step)}]
    set error [expr {abs($phase - $step / 2)}]
    if {$error < $best_error - 1e-6} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

proc size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# each partition by the link port that it drives, port 0 at the top
set ports {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition} {
    continue
  }
  set pin [[[$inst findITerm lnk_clk] getNet] getBTerms]
  if {![regexp {^p([0-9]+)_lnk_clk$} [[lindex $pin 0] getName] -> index]} {
    utl::error FLW 901 "[$inst getName] is on no link clock port"
  }
  dict set ports $index $inst
}
lassign [size [dict get $ports 0]] port_width port_height
set port_left [expr {$core_right - $::env(PORT_BUFFER_COLUMN) - $port_width}]
dict for {index inst} $ports {
  set bottom [expr {$core_top - ($index + 1) * $port_height - $index * $channel}]
  place_fixed $inst $port_left $bottom R0 $grid
  dict set port_bottom $index $bottom
}

# partitions whose outputs reach a macro's read address through logic alone
proc read_address_partitions {macro partition} {
  set found {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match raddr_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {$master eq $partition} {
        dict set found [$driver getName] 1
      } elseif {![$master isSequential] && ![$master isBlock]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# ports that a macro's read data reach through logic and at most one
# register, entered at its data input
proc read_data_ports {macro} {
  set found {}
  set queue {}
  foreach iterm [$macro getITerms] {
    if {[string match rdata_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] 1]
    }
  }
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net left
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]] && [dict get $seen [$net getName]] >= $left} {
      continue
    }
    dict set seen [$net getName] $left
    foreach bterm [$net getBTerms] {
      dict set found [$bterm getName] 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        continue
      }
      set next $left
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] ne "D" || $left == 0} {
          continue
        }
        set next [expr {$left - 1}]
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next]
        }
      }
    }
  }
  return [dict keys $found]
}

# Each scoreboard macro takes its read address from one partition's acks
# through logic alone. The data buffer's macros send their read data through
# the output register to the response data pins. The intake macros are the
# rest.
set intake {}
set buffer {}
set scoreboards {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock] || $master eq $partition} {
    continue
  }
  set readers [read_address_partitions $inst $partition]
  if {[llength $readers] == 1} {
    dict for {index port} $ports {
      if {[$port getName] eq [lindex $readers 0]} {
        dict lappend scoreboards $index $inst
      }
    }
  } elseif {[llength [lsearch -all -glob [read_data_ports $inst] rsp_dat_data*]] > 0} {
    lappend buffer $inst
  } else {
    lappend intake $inst
  }
}

# Scoreboard macros stand at the height of their partition, in the strip's
# east column, pins facing west to the logic.
dict for {index macros} $scoreboards {
  set height 0.0
  foreach macro $macros {
    set height [expr {$height + [lindex [size $macro] 1] + 2 * $halo}]
  }
  set y [expr {[dict get $port_bottom $index] + ($port_height - $height) / 2 + $halo}]
  foreach macro $macros {
    lassign [size $macro] width macro_height
    set x [between_tracks $macro [expr {$port_left - $channel - $width}] R0 $grid]
    place_fixed $macro $x $y R0 $grid
    set y [expr {$y + $macro_height + 2 * $halo}]
  }
}

# Intake macros stand in the north-west corner beside u_port0, near the
# request pins, mirrored so that their pins face east.
set y [expr {$core_top - $halo}]
foreach macro $intake {
  set y [expr {$y - [lindex [size $macro] 1]}]
  place_fixed $macro [between_tracks $macro [expr {$core_left + $halo}] MY $grid] $y MY $grid
  set y [expr {$y - 2 * $halo}]
}

# The data buffer's macros stand in a row along the south edge, below the
# stack, with gaps of equal width between them for their logic. The data
# beats come down the channel west of the stack, so each macro faces the
# foot of that channel.
set width 0.0
foreach macro $buffer {
  set width [expr {$width + [lindex [size $macro] 0] + 2 * $halo}]
}
set gap [expr {($core_right - $core_left - $width) / max(1, [llength $buffer])}]
set channel_foot [expr {$port_left - $channel / 2}]
set x $core_left
foreach macro $buffer {
  set x [expr {$x + $gap + $halo}]
  set macro_width [lindex [size $macro] 0]
  set orientation [expr {$x + $macro_width / 2 < $channel_foot ? "MY" : "R0"}]
  place_fixed $macro [between_tracks $macro $x $orientation $grid] [expr {$core_bottom + $halo}] $orientation $grid
  set x [expr {$x + $macro_width + $halo}]
}
utl::report "Macros: [dict size $ports] partitions, [llength [concat {*}[dict values $scoreboards]]] scoreboard, [llength $intake] intake and [llength $buffer] data-buffer macros placed"
