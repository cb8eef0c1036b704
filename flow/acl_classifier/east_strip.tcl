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
set strip_registers {}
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
  lappend strip_registers $register
  incr placed
}
utl::info FLW 986 "$placed output registers placed in the east strip."

# The strip's registers take the core reset through gates of their own. An
# inverter of rst_n that also serves the east column is placed among those
# loads, and its branch to the strip then runs round the cache by the north
# margin, about 440 um from the pin against about 300 um along the channel
# below the cache. A copy of the inverter serves the strip alone.
set strip_gates $strip_registers
foreach register $strip_registers {
  foreach iterm [[[$register findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend strip_gates [$iterm getInst]
    }
  }
}
set reset_net [[$block findBTerm rst_n] getNet]
set copied 0
foreach iterm [$reset_net getITerms] {
  set inverter [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match INV* [[$inverter getMaster] getName]]} continue
  set output [[$inverter findITerm Y] getNet]
  set moved {}
  set stays 0
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} continue
    if {[$load getInst] in $strip_gates} {
      lappend moved $load
    } else {
      incr stays
    }
  }
  if {![llength $moved] || !$stays} continue
  set copy [odb::dbInst_create $block [$inverter getMaster] "[$inverter getName]_strip"]
  set net [odb::dbNet_create $block "[$output getName]_strip"]
  [$copy findITerm A] connect $reset_net
  [$copy findITerm Y] connect $net
  foreach load $moved {
    $load disconnect
    $load connect $net
  }
  incr copied
}
utl::info FLW 987 "$copied reset inverters copied for the east strip."

# layer rules of the top's long nets, in the router's own terms
if {[info exists ::env(TOP_NET_RULES)]} {
  source $::env(TOP_NET_RULES)
}
