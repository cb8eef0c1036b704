# The core height is the level's own (CORE_HEIGHT, set by its macro
# stack), and the width follows from the utilization, so the aspect ratio
# handed to the floorplan is worked out here from the netlist's area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$area / ($::env(CORE_UTILIZATION) / 100.0)}]
set height $::env(CORE_HEIGHT)
set ::env(CORE_ASPECT_RATIO) [expr {$height * $height / $core_area}]
utl::info FLW 940 [format "Core %.2f x %.2f um for %.1f um2 of cells and macros at %s%%." \
  [expr {$core_area / $height}] $height $area $::env(CORE_UTILIZATION)]
