source $::env(PROJECT_DIR)/flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [$db findMaster helenium_port]
set port_width [expr {double([$partition getWidth]) / $dbu}]
set port_height [expr {double([$partition getHeight]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)
set channel $::env(CHANNEL_WIDTH)
set margin $::env(CORE_MARGIN)

# the top's own cells with their scan twins, and the macros with their halos
set synchronizers [find_synchronizers]
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
set ports 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {$master eq $partition} {
    incr ports
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
    set macro_height [expr {max($macro_height, $height)}]
  } else {
    set twin [scan_twin $master]
    if {$twin ne "" && ![dict exists $synchronizers [$inst getName]]} {
      set width [expr {double([$twin getWidth]) / $dbu}]
    }
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# The partitions stand in one column against the north-east corner, with
# channels between them, a channel on their west and the column of link port
# buffers on their east. The rows below the stack take the data buffer's
# macros standing in a row, with their halos and a channel above them. The
# die is then as wide as the height over width asked for allows, and the
# strip west of the stack takes the rest of the width.
set stack_height [expr {$ports * $port_height + ($ports - 1) * $channel}]
set stack_width [expr {$channel + $port_width + $::env(PORT_BUFFER_COLUMN)}]
set row_height [expr {double([[$db findMaster $::env(TAP_CELL_NAME)] getHeight]) / $dbu}]
set south_rows [expr {int(ceil(($macro_height + 2 * $halo + $channel) / $row_height))}]
set die_height [expr {2 * $margin + $stack_height + $south_rows * $row_height}]
set ratio $::env(DIE_ASPECT_RATIO)
set strip_width [expr {floor(($die_height / $ratio - 2 * $margin - $stack_width) / 0.432) * 0.432}]
set die_width [expr {2 * $margin + $strip_width + $stack_width}]

# The strip and the rows below the stack, less the macros, must hold the
# top's own cells within the utilization given.
set free_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) - $stack_width * $stack_height - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
if {$utilization > $::env(CORE_UTILIZATION)} {
  utl::error FLW 902 [format "the top's cells fill %.1f%% of its free area, more than %s%%" $utilization $::env(CORE_UTILIZATION)]
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset ::env(CORE_UTILIZATION)
utl::report [format "Top: %.1f um2 of own cells with scan at %.1f%% of %.1f um2 free, %.1f um2 of macros with halos, strip %.3f um, %d rows below the stack, die %.3f x %.3f um (%.0f um2, %.2f)" \
  $cell_area $utilization $free_area $macro_area $strip_width $south_rows $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_height / $die_width}]]
