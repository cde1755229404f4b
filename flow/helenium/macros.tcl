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

# the partition whose outputs reach a macro's read address through logic
# alone, or -1 where none or several do
proc read_address_partition {macro partition ports} {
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
  if {[dict size $found] != 1} {
    return -1
  }
  dict for {index inst} $ports {
    if {[dict exists $found [$inst getName]]} {
      return $index
    }
  }
  return -1
}

# Scoreboard macros stand at the height of their partition, in the strip's
# east column, pins facing west to the logic. The intake and data-buffer
# macros stand in the west column at the middle of the stack, mirrored so
# that their pins face east.
set west {}
set scoreboards {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock] || $master eq $partition} {
    continue
  }
  set index [read_address_partition $inst $partition $ports]
  if {$index >= 0} {
    dict lappend scoreboards $index $inst
  } else {
    lappend west $inst
  }
}
dict for {index macros} $scoreboards {
  set height 0.0
  foreach macro $macros {
    set height [expr {$height + [lindex [size $macro] 1] + 2 * $halo}]
  }
  set y [expr {[dict get $port_bottom $index] + ($port_height - $height) / 2 + $halo}]
  foreach macro $macros {
    lassign [size $macro] width macro_height
    place_fixed $macro [expr {$port_left - $channel - $width}] $y R0 $grid
    set y [expr {$y + $macro_height + 2 * $halo}]
  }
}

# data-buffer macros below the middle, intake macros above
set west [lsort -command {apply {{a b} {
  expr {[[$b getMaster] getHeight] - [[$a getMaster] getHeight]}
}}} $west]
set height 0.0
foreach macro $west {
  set height [expr {$height + [lindex [size $macro] 1] + 2 * $halo}]
}
set stack_middle [expr {($core_top + [dict get $port_bottom [expr {[dict size $ports] - 1}]]) / 2}]
set y [expr {$stack_middle - $height / 2 + $halo}]
foreach macro $west {
  place_fixed $macro $core_left $y MY $grid
  set y [expr {$y + [lindex [size $macro] 1] + 2 * $halo}]
}
utl::report "Macros: [dict size $ports] partitions, [llength [concat {*}[dict values $scoreboards]]] scoreboard and [llength $west] west-column macros placed"
