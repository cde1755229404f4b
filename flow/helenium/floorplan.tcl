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

# the top's own cells, with their scan twins, and the widest macro
set synchronizers [find_synchronizers]
set cell_area 0.0
set macro_width 0.0
set ports 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {$master eq $partition} {
    incr ports
  } elseif {[$master isBlock]} {
    set macro_width [expr {max($macro_width, $width)}]
  } else {
    set twin [scan_twin $master]
    if {$twin ne "" && ![dict exists $synchronizers [$inst getName]]} {
      set width [expr {double([$twin getWidth]) / $dbu}]
    }
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# The partitions stand in one column on the east edge, channels between them
# and between them and the strip. The strip is the two macro columns with
# their halos and, between them, a band for the top's own cells at the
# utilization asked for. The band is never narrower than the shortest row
# that gets a tap.
set stack_height [expr {$ports * $port_height + ($ports - 1) * $channel}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set band_width [expr {max($cell_area / $utilization / $stack_height, $::env(TAP_ROW_MIN_WIDTH))}]
set strip_width [expr {2 * ($macro_width + 2 * $halo) + $band_width}]
set strip_width [expr {ceil($strip_width / 0.432) * 0.432}]
# A column of rows east of the partitions holds the buffers of the link
# ports, so that every port meets a buffer beside its pin.
set die_width [expr {2 * $margin + $strip_width + $channel + $port_width + $::env(PORT_BUFFER_COLUMN)}]

# The core is made as tall as the height over width asked for, with rows
# below the stack. The stack stays against the north edge, since the
# configuration registers sit at the AXI4-Lite pins there and reach every
# partition in one cycle.
set row_height [expr {double([[$db findMaster $::env(TAP_CELL_NAME)] getHeight]) / $dbu}]
set core_height [expr {$::env(CORE_ASPECT_RATIO) * ($die_width - 2 * $margin)}]
set south_rows [expr {max(0, int(ceil(($core_height - $stack_height) / $row_height)))}]
set die_height [expr {2 * $margin + $stack_height + $south_rows * $row_height}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset ::env(CORE_UTILIZATION)
utl::report [format "Top: %.1f um2 of own cells with scan, strip %.3f um, %d rows below the stack, die %.3f x %.3f um" \
  $cell_area $strip_width $south_rows $die_width $die_height]
