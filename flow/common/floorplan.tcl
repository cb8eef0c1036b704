# The core height is the level's own (CORE_HEIGHT, set by its macro
# stack), and the width follows from the utilization. Die and core are
# given as boxes rather than as a utilization and aspect ratio, which the
# floorplan would round to a die 1 nm off the 2.16 um grid that the top
# places the block on. The width is rounded up to 0.432 um (8 sites).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$area / ($::env(CORE_UTILIZATION) / 100.0)}]
set height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set width [expr {ceil($core_area / $height / 0.432 - 1e-6) * 0.432}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
unset ::env(CORE_UTILIZATION)
utl::info FLW 940 [format "Core %.3f x %.3f um, die %.3f x %.3f um, for %.1f um2 of cells and macros at %.1f%%." \
  $width $height [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] $area [expr {100.0 * $area / $width / $height}]]
