# helpers for the macro arrangements of flow/<level>/macros.tcl

proc macro_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# macros whose instance name matches the pattern, sorted by name
proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc macro_width {inst} {
  return [macro_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [macro_microns [[$inst getMaster] getHeight]]
}

# core box in microns: {llx lly urx ury}
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { macro_microns $value }]
}

# The lower left corner lands on a 2.16 um grid in y (8 rows, 45 M4
# pitches), which keeps the M4 pins of the SRAMs on tracks, and on a
# 0.432 um grid in x (8 sites, 9 M5 pitches). R0 and MY keep the pins
# where the LEF has them in y, so only those two are used.
set ::macro_grid_x 0.432
set ::macro_grid_y 2.16

proc place_macro {inst x y orient} {
  set x [expr {round($x / $::macro_grid_x) * $::macro_grid_x}]
  set y [expr {round($y / $::macro_grid_y) * $::macro_grid_y}]
  $inst setOrient $orient
  $inst setLocation [macro_dbu $x] [macro_dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 910 [format "%s at (%.3f %.3f) %s" [$inst getName] $x $y $orient]
}

# the highest or rightmost grid position that keeps a macro inside a bound
proc below {bound height} {
  return [expr {floor(($bound - $height) / $::macro_grid_y) * $::macro_grid_y}]
}

proc left_of {bound width} {
  return [expr {floor(($bound - $width) / $::macro_grid_x) * $::macro_grid_x}]
}

proc above {bound} {
  return [expr {ceil($bound / $::macro_grid_y) * $::macro_grid_y}]
}

proc right_of {bound} {
  return [expr {ceil($bound / $::macro_grid_x) * $::macro_grid_x}]
}
