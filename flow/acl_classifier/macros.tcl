source $::env(FLOW_DIR)/common/macros.tcl

# West part: the four field searches in two rows, the header band between
# them. The north row stands as drawn and the south row is mirrored about
# the x axis, so every copy has its pins on the band. East of the fields
# lies the top's east column with the rule SRAMs, then the cache, shortened
# to leave a channel along its south edge, then the east strip.
proc box_of {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { macro_microns $value }]
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "No instance $name."
  }
  return $inst
}

lassign [core_box] core_llx core_lly core_urx core_ury
lassign [box_of [[ord::get_db_block] getDieArea]] die_llx die_lly die_urx die_ury
set halo $::env(MACRO_ROWS_HALO_X)

# field rows
lassign $::env(FIELD_ROWS) north_row south_row
set field_width [macro_width [instance [lindex [split $north_row :] 0]]]
set field_height [macro_height [instance [lindex [split $north_row :] 0]]]
set north_y [below $core_ury $field_height]
set south_y [above $core_lly]
set x $core_llx
foreach north [split $north_row :] south [split $south_row :] {
  place_macro [instance $north] $x $north_y R0
  place_macro [instance $south] $x $south_y MX
  set field_east [expr {$x + $field_width}]
  set x [right_of [expr {$field_east + $::env(FIELD_GAP)}]]
}
set band_lly [expr {$south_y + $field_height}]
set band_ury $north_y
utl::info FLW 961 [format "Header band %.2f um high, from y %.2f to %.2f." \
  [expr {$band_ury - $band_lly}] $band_lly $band_ury]

# East column; pins.tcl puts the south edge's pins at its foot.
set column_llx [right_of [expr {$field_east + $halo}]]
set column_urx [expr {$column_llx + $::env(EAST_COLUMN_WIDTH)}]
set ::env(EAST_COLUMN_SPAN) [list $column_llx $column_urx]

# Cache: its lower edge stands a channel above the core's, so that clock,
# reset and scan reach the east strip, and it must reach no higher than the
# core.
set cache [instance $::env(CACHE_INSTANCE)]
set cache_x [right_of [expr {$column_urx + $::env(EAST_COLUMN_CHANNEL)}]]
set cache_y [above [expr {$core_lly + $::env(CACHE_CHANNEL)}]]
if {$cache_y + [macro_height $cache] > $core_ury + 0.001} {
  utl::error FLW 962 "The cache is too high for the core above its channel."
}
place_macro $cache $cache_x $cache_y R0
set strip_width [expr {$core_urx - $cache_x - [macro_width $cache]}]
if {$strip_width < 2 * $halo} {
  utl::error FLW 963 "No east strip is left beside the cache."
}
utl::info FLW 964 [format "East column %.2f um, cache at x %.2f, east strip %.2f um wide." \
  $::env(EAST_COLUMN_WIDTH) $cache_x $strip_width]

# Rule SRAMs: the address and port words face each other across the
# engine's compare in the south half of the column, level with the cache,
# and the protocol word stands above the band, facing the column's logic.
set wide {}
set narrow {}
foreach inst [macros_matching $::env(RULE_RAM_PATTERN)] {
  if {[macro_height $inst] > 60} {
    lappend wide $inst
  } else {
    lappend narrow $inst
  }
}
if {[llength $wide] != 2 || [llength $narrow] != 1} {
  utl::error FLW 965 "Expected two wide and one narrow rule SRAM."
}
lassign $wide address_words port_words
place_macro $address_words $column_llx $cache_y MY
place_macro $port_words [left_of $column_urx [macro_width $port_words]] $cache_y R0
if {$cache_y + [macro_height $address_words] > $band_lly - $halo} {
  utl::error FLW 966 "The rule SRAMs reach into the band."
}
place_macro [lindex $narrow 0] $column_llx [above [expr {$band_ury + $halo}]] MY

# Sensor: at the die centre, which the chip's thermal model takes as the
# hot spot, inside the band with its halo clear of the fields.
set sensor [instance $::env(SENSOR_INSTANCE)]
set sensor_halo $::env(SENSOR_HALO)
set centre_x [expr {($die_llx + $die_urx) / 2}]
set centre_y [expr {($die_lly + $die_ury) / 2}]
place_macro $sensor [expr {$centre_x - [macro_width $sensor] / 2}] [expr {$centre_y - [macro_height $sensor] / 2}] R0
lassign [box_of [$sensor getBBox]] sensor_llx sensor_lly sensor_urx sensor_ury
set offset [expr {hypot(($sensor_llx + $sensor_urx) / 2 - $centre_x, ($sensor_lly + $sensor_ury) / 2 - $centre_y)}]
if {$sensor_lly - $sensor_halo < $band_lly || $sensor_ury + $sensor_halo > $band_ury || $sensor_urx + $sensor_halo > $field_east} {
  utl::error FLW 967 "The sensor and its halo do not fit the band."
}
utl::info FLW 968 [format "Sensor centre %.2f um from the die centre." $offset]
