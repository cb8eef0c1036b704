# The sensor needs a cell-free halo wider than the other macros' row halo,
# and no signal wiring below M5 over the macro or the halo. The rows are
# cut back to the halo before the taps go in, so the taps and end caps
# stand outside it, and a placement blockage and routing obstructions
# cover the whole box.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sensor [$block findInst $::env(SENSOR_INSTANCE)]
set halo [expr {round($::env(SENSOR_HALO) * $dbu)}]
set box [$sensor getBBox]
set keep_llx [expr {[$box xMin] - $halo}]
set keep_lly [expr {[$box yMin] - $halo}]
set keep_urx [expr {[$box xMax] + $halo}]
set keep_ury [expr {[$box yMax] + $halo}]

# rows
set cut 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $keep_lly || [$row_box yMin] >= $keep_ury} continue
  if {[$row_box xMax] <= $keep_llx || [$row_box xMin] >= $keep_urx} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_llx [$row_box xMin]
  set row_urx [$row_box xMax]
  set y [$row_box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($keep_llx - $row_llx) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_llx $y $orient HORIZONTAL $west_sites $site_width
  }
  set east_llx [expr {$row_llx + (($keep_urx - $row_llx + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($row_urx - $east_llx) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_llx $y $orient HORIZONTAL $east_sites $site_width
  }
  incr cut
}

# placement and routing keep-outs
odb::dbBlockage_create $block $keep_llx $keep_lly $keep_urx $keep_ury
set tech [ord::get_db_tech]
foreach layer $::env(SENSOR_BLOCKED_LAYERS) {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keep_llx $keep_lly $keep_urx $keep_ury
}

# The core grid's M5 straps would cross the sensor's own M5 supply pins.
# An obstruction keeps them off the sensor and its halo while the grid is
# built, and post_pdn.tcl removes it again.
odb::dbObstruction_create $block [$tech findLayer M5] $keep_llx $keep_lly $keep_urx $keep_ury
utl::info FLW 975 [format "Sensor halo %.1f um: %d rows cut, %s blocked." \
  $::env(SENSOR_HALO) $cut [join $::env(SENSOR_BLOCKED_LAYERS) ", "]]
