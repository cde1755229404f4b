set misses 0

proc report_rule {rule passed text} {
  global misses
  if {$passed} {
    puts [format "ok    %-12s %s" $rule $text]
  } else {
    puts [format "MISS  %-12s %s" $rule $text]
    incr misses
  }
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# side of the die that a point lies nearest to
proc edge_of {x y} {
  global die
  set distances [list \
    west [expr {$x - [$die xMin]}] \
    east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set nearest ""
  foreach {side distance} $distances {
    if {$nearest eq "" || $distance < $best} {
      set nearest $side
      set best $distance
    }
  }
  return $nearest
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    return -1
  }
  return $number
}

# the team's settings, export NAME = VALUE or NAME ?= VALUE
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

foreach name {FLOORPLAN_DEF FLOORPLAN_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "MISS  inputs       $name must name an existing file"
    exit 1
  }
}

# views
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set lef_dir $flow_home/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef
read_lef $lef_dir/fakeregfile_128x64.lef
if {[info exists ::env(FLOORPLAN_LEFS)]} {
  foreach lef $::env(FLOORPLAN_LEFS) {
    read_lef $lef
  }
}
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set design [$block getName]
set settings [read_settings $::env(FLOORPLAN_CONFIG)]
puts "floorplan of $design from $::env(FLOORPLAN_DEF), settings from $::env(FLOORPLAN_CONFIG)"

# targets by level
switch $design {
  helenium_port {
    set top_layer 5
    set supply_layer 5
    set sides {
      west {clk rst_n gate_en snp_* ack_* dat_* rty_* cfg_* scan_*}
      east {lnk_clk lnk_rst_n tx_* rx_*}
    }
  }
  helenium {
    set top_layer 7
    set supply_layer 9
    set sides {
      west {clk rst_n req_* rsp_* scan_*}
      east {p?_*}
      north {axi_* cfg_rst_n}
    }
  }
  default {
    puts "MISS  design       $design is neither helenium_port nor helenium"
    exit 1
  }
}

# cells by kind
set cell_area 0.0
set register_files {}
set partitions {}
set logic {}
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[string match fakeregfile_* $master_name]} {
      lappend register_files $inst
    } else {
      lappend partitions $inst
    }
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  lappend logic $inst
  if {[string match SDF* $master_name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(ASYNC_)?DFF} $master_name]} {
    lappend plain_flops $inst
  }
}

# utilization and outline
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set aspect [expr {double([$core dy]) / [$core dx]}]
if {$design eq "helenium_port"} {
  report_rule utilization [expr {abs($utilization - 58.0) <= 5.0}] \
    [format "%.1f%% of the core, target 58%% within 5 points" $utilization]
  report_rule outline [expr {$aspect >= 0.9 && $aspect <= 1.1}] \
    [format "core %.1f x %.1f um, height over width %.2f, target 0.9 to 1.1" [microns [$core dx]] [microns [$core dy]] $aspect]
} else {
  set outline [expr {double([$die dy]) / [$die dx]}]
  report_rule outline [expr {$outline >= 2.7 && $outline <= 3.3}] \
    [format "die %.2f x %.2f um, height over width %.2f, target 3 within 10%% (2.7 to 3.3)" [microns [$die dx]] [microns [$die dy]] $outline]
}

# pin sides
foreach {side patterns} $sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    lassign [centre [$bterm getBBox]] x y
    set found [edge_of $x $y]
    if {$found ne $side} {
      lappend wrong "$name ($found)"
    }
  }
  report_rule pins [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins of [join $patterns { }] belong on the $side edge[expr {[llength $wrong] ? ", not: [join [lrange $wrong 0 9] {, }]" : ""}]"
}

# register files keep out the logic and face it
if {[llength $register_files]} {
  set settings [dict merge {MACRO_PLACE_HALO "" MACRO_ROWS_HALO_X "" MACRO_ROWS_HALO_Y ""} $settings]
  set halo [dict get $settings MACRO_PLACE_HALO]
  if {$halo eq ""} {
    set halo [list [dict get $settings MACRO_ROWS_HALO_X] [dict get $settings MACRO_ROWS_HALO_Y]]
  }
  if {[llength $halo] != 2 || ![string is double -strict [lindex $halo 0]] || ![string is double -strict [lindex $halo 1]]
      || [lindex $halo 0] <= 0 || [lindex $halo 1] <= 0} {
    report_rule keep-out 0 "MACRO_PLACE_HALO or MACRO_ROWS_HALO_X and _Y must give a keep-out in x and y, not '$halo'"
  } else {
    lassign $halo halo_x halo_y
    set intruders {}
    foreach macro $register_files {
      set box [$macro getBBox]
      set x_min [expr {[$box xMin] - $halo_x * $dbu}]
      set x_max [expr {[$box xMax] + $halo_x * $dbu}]
      set y_min [expr {[$box yMin] - $halo_y * $dbu}]
      set y_max [expr {[$box yMax] + $halo_y * $dbu}]
      foreach inst $logic {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x_min && [$cell xMin] < $x_max && [$cell yMax] > $y_min && [$cell yMin] < $y_max} {
          lappend intruders "[$inst getName] at [$macro getName]"
        }
      }
    }
    report_rule keep-out [expr {[llength $intruders] == 0}] \
      "[llength $intruders] cells within $halo_x by $halo_y um of [llength $register_files] register files[expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : ""}]"
  }

  # each register file is judged against the cells on its own signal nets
  set turned {}
  foreach macro $register_files {
    lassign [centre [$macro getBBox]] macro_x macro_y
    set pin_x 0.0
    set pin_y 0.0
    set pins 0
    set logic_x 0.0
    set cells 0
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [centre [$iterm getBBox]] x y
      set pin_x [expr {$pin_x + $x}]
      set pin_y [expr {$pin_y + $y}]
      incr pins
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {$inst ne $macro && ![[$inst getMaster] isBlock]} {
          set logic_x [expr {$logic_x + [lindex [centre [$inst getBBox]] 0]}]
          incr cells
        }
      }
    }
    set logic_x [expr {$cells ? $logic_x / $cells : $macro_x}]
    set offset_x [expr {$pin_x / $pins - $macro_x}]
    set offset_y [expr {$pin_y / $pins - $macro_y}]
    if {abs($offset_x) <= abs($offset_y) || $offset_x * ($logic_x - $macro_x) <= 0} {
      lappend turned "[$macro getName] ([$macro getOrient])"
    }
  }
  report_rule orientation [expr {[llength $turned] == 0}] \
    "[expr {[llength $register_files] - [llength $turned]}] of [llength $register_files] register files have their pins toward the logic[expr {[llength $turned] ? ", not: [join $turned {, }]" : ""}]"
}

# partitions stacked on the east edge, u_port0 at the top
if {$design eq "helenium"} {
  set stack [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $partitions]
  set names [lmap inst $stack {$inst getName}]
  set problems {}
  if {$names ne {u_port0 u_port1 u_port2 u_port3}} {
    lappend problems "order from the top is [join $names {, }]"
  }

  # channels to the blocks that face each partition from above and below
  # A register file's keep-out counts into the channel. Every block that faces
  # the partition is measured, not only the nearest, so that one macro of the
  # band set higher or lower than the others still shows its own channel.
  set halo_y [dict get [dict merge {MACRO_ROWS_HALO_Y ""} $settings] MACRO_ROWS_HALO_Y]
  if {![string is double -strict $halo_y] || $halo_y < 0} {
    lappend problems "MACRO_ROWS_HALO_Y must give the register files' keep-out in y, not '$halo_y'"
    set halo_y 0
  }
  set keep_out [expr {round($halo_y * $dbu)}]
  set channels {}
  foreach inst $stack {
    set box [$inst getBBox]
    set inst_y [lindex [centre $box] 1]
    foreach side {above below} {
      set facing {}
      foreach other [concat $stack $register_files] {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]
            || ($side eq "above") != ([lindex [centre $other_box] 1] > $inst_y)} {
          continue
        }
        set margin [expr {$other in $register_files ? $keep_out : 0}]
        if {$side eq "above"} {
          set gap [expr {[$other_box yMin] - $margin - [$box yMax]}]
        } else {
          set gap [expr {[$box yMin] - [$other_box yMax] - $margin}]
        }
        lappend facing [list $gap $other]
      }

      # a block hidden behind a nearer one that overlaps it in x is no neighbour
      set facing [lsort -integer -index 0 $facing]
      set neighbours {}
      foreach candidate $facing {
        set candidate_box [[lindex $candidate 1] getBBox]
        set hidden 0
        foreach neighbour $neighbours {
          set neighbour_box [[lindex $neighbour 1] getBBox]
          if {[lindex $neighbour 0] < [lindex $candidate 0]
              && [$neighbour_box xMin] < [$candidate_box xMax] && [$candidate_box xMin] < [$neighbour_box xMax]} {
            set hidden 1
          }
        }
        if {!$hidden} {
          lappend neighbours $candidate
        }
      }

      # upper block first, and a channel between partitions once, from the lower
      foreach neighbour $neighbours {
        lassign $neighbour gap other
        if {$side eq "below" && $other in $stack} {
          continue
        }
        set pair [list [$inst getName] [$other getName]]
        if {$side eq "above"} {
          set pair [lreverse $pair]
        }
        lappend channels [format "%s/%s %.3f" {*}$pair [microns $gap]]
        if {$gap < 0} {
          lappend problems [format "%s and %s overlap by %.3f um, keep-out included" {*}$pair [microns [expr {-$gap}]]]
        } elseif {$gap > 12 * $dbu} {
          lappend problems [format "%.3f um channel between %s and %s" [microns $gap] {*}$pair]
        }
      }
    }
  }

  foreach inst $stack {
    if {[microns [expr {[$die xMax] - [[$inst getBBox] xMax]}]] > 12.0} {
      lappend problems "[$inst getName] is not at the east edge"
    }
    set west 0
    set east 0
    lassign [centre [$inst getBBox]] inst_x inst_y
    foreach iterm [$inst getITerms] {
      if {[string match snp_* [[$iterm getMTerm] getName]]} {
        if {[lindex [centre [$iterm getBBox]] 0] < $inst_x} {
          incr west
        } else {
          incr east
        }
      }
    }
    if {$east > 0 || $west == 0} {
      lappend problems "[$inst getName] ([$inst getOrient]) does not face the strip"
    }
    set port [string range [$inst getName] end end]
    set box [$inst getBBox]
    foreach bterm [$block getBTerms] {
      if {[string match p${port}_* [$bterm getName]]} {
        set y [lindex [centre [$bterm getBBox]] 1]
        if {$y < [$box yMin] || $y > [$box yMax]} {
          lappend problems "[$bterm getName] is outside the height of [$inst getName]"
          break
        }
      }
    }
  }
  report_rule partitions [expr {[llength $stack] == 4 && [llength $problems] == 0}] \
    "[llength $stack] partitions[expr {[llength $problems] ? ": [join $problems {; }]" : " stacked on the east edge"}]; channels in um, 12 at most: [join $channels {, }]"
}

# scan flops and chains
# only the stage1 and stage2 registers of the synchronizer wrappers stay plain
set synchronizer {\.stage[12]([^A-Za-z0-9_]|$)}
set unswapped {}
set synchronizers 0
foreach inst $plain_flops {
  if {[regexp $synchronizer [$inst getName]]} {
    incr synchronizers
  } else {
    lappend unswapped [$inst getName]
  }
}
set chained_synchronizers [lmap inst $scan_flops {
  if {![regexp $synchronizer [$inst getName]]} continue
  $inst getName
}]
report_rule scan-flops [expr {[llength $unswapped] == 0 && [llength $chained_synchronizers] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $synchronizers plain synchronizer flops[expr {[llength $unswapped] ? ", plain: [join [lrange $unswapped 0 4] {, }]" : ""}][expr {[llength $chained_synchronizers] ? ", synchronizers swapped: [join [lrange $chained_synchronizers 0 4] {, }]" : ""}]"

# repair can put buffers and inverters into a loop, so it is traced back through them
set looped 0
foreach inst $scan_flops {
  set own {}
  foreach pin {QN Q D} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend own [$iterm getNet]
    }
  }
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    if {$net in $own} {
      incr looped
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
if {$looped == [llength $scan_flops]} {
  report_rule scan-chains 1 "not stitched yet, every scan input is looped back to its own flop"
} elseif {$looped > 0} {
  report_rule scan-chains 0 "partly stitched, $looped of [llength $scan_flops] scan inputs are still looped back"
} else {
  set open {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} {
      continue
    }
    set net [$bterm getNet]
    set others [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    if {$others == 0} {
      lappend open $name
    }
  }
  report_rule scan-chains [expr {[llength $open] == 0}] \
    "stitched[expr {[llength $open] ? ", ports joined to no cell: [join $open {, }]" : ", every scan port joined to a cell"}]"
}

# routing layers
set settings_layers {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  dict set settings_layers $name [layer_number [dict get [dict merge [list $name ""] $settings] $name]]
}
report_rule layers [expr {[dict get $settings_layers MAX_ROUTING_LAYER] == $top_layer && [dict get $settings_layers MIN_ROUTING_LAYER] >= 1 && [dict get $settings_layers MIN_ROUTING_LAYER] <= $top_layer}] \
  "settings route M[dict get $settings_layers MIN_ROUTING_LAYER] to M[dict get $settings_layers MAX_ROUTING_LAYER], target up to M$top_layer"

# supply pins are held to the supply layer, signal pins to the routing layer
set high_pins {}
foreach bterm [$block getBTerms] {
  set limit $top_layer
  if {[$bterm getSigType] in {POWER GROUND}} {
    set limit $supply_layer
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [layer_number [$layer getName]] > $limit} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set high_supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [layer_number [$layer getName]] > $supply_layer} {
        lappend high_supply "[$net getName] on [$layer getName]"
      }
    }
  }
}
set high_supply [lsort -unique $high_supply]
report_rule layers [expr {[llength $high_pins] == 0 && [llength $high_supply] == 0}] \
  "pins up to M$top_layer and supply wires up to M$supply_layer[expr {[llength $high_pins] ? ", pins above: [join [lrange $high_pins 0 4] {, }]" : ""}][expr {[llength $high_supply] ? ", supply above: [join $high_supply {, }]" : ""}]"

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses rules missed"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
