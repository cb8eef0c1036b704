# The output registers of the result and resolution streams stand in the
# east strip, level with their ports. The placer's wire estimate does not
# see that the cache blocks every horizontal layer, and would pull them west
# of it, so they are placed here and held through global placement; the
# registers and gates before them follow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set margin [expr {round(3.0 * $dbu)}]

# the register behind a port, through buffers and inverters
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      return $row
    }
  }
  return ""
}

set placed 0
foreach bterm [$block getBTerms] {
  set pin_box [$bterm getBBox]
  if {[$pin_box xMax] != [$die xMax]} continue
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set register [port_register $bterm]
  if {$register eq ""} continue
  set master [$register getMaster]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set row [row_at $row_y]
  if {$row eq ""} {
    utl::error FLW 985 "No row at the height of port [$bterm getName]."
  }
  $register setOrient [$row getOrient]
  $register setLocation [expr {[$core xMax] - $margin - [$master getWidth]}] $row_y
  $register setPlacementStatus FIRM
  incr placed
}
utl::info FLW 986 "$placed output registers placed in the east strip."
