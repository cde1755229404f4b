source $::env(PROJECT_DIR)/flow/scan.tcl

# cell area as it will be once the flops have their scan twins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synchronizers [find_synchronizers]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne "" && ![dict exists $synchronizers [$inst getName]]} {
    set master $twin
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# A near-square core at the utilization asked for. The die is snapped to
# 0.432 um across (eight sites, nine M5 tracks) and 2.16 um up (eight rows,
# 45 M4 tracks), so that the top can place it on its own grids.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set margin $::env(CORE_MARGIN)
set core_height [expr {sqrt($area / $utilization / $::env(CORE_ASPECT_RATIO))}]
set core_width [expr {$area / $utilization / $core_height}]
set die_width [expr {ceil(($core_width + 2 * $margin) / 0.432) * 0.432}]
set die_height [expr {ceil(($core_height + 2 * $margin) / 2.16) * 2.16}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset ::env(CORE_UTILIZATION)
utl::report [format "Partition: %.1f um2 of cells with scan, die %.3f x %.3f um" $area $die_width $die_height]
