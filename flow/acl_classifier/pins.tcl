# Ports go to the edges that PIN_SIDES names, in the order given and each
# bus by ascending bit, from the west or south end of a stretch. The
# stretch is the longest part of the edge that no partition or macro
# within reach covers, so the pins reach the top's own area. Where
# partition pins face the same edge (results leaving the cache east), the
# pins are gathered level with them instead of spread.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
lassign $die_box die_llx die_lly die_urx die_ury

set side_ports {N {} S {} E {} W {}}
set placed {}
foreach entry $::env(PIN_SIDES) {
  lassign [split $entry :] side pattern
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && ![dict exists $placed $name] && [$bterm getSigType] in {SIGNAL CLOCK}} {
      lappend names $name
    }
  }
  foreach name [lsort -dictionary $names] {
    dict set placed $name $side
    dict lappend side_ports $side $name
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK} && ![dict exists $placed [$bterm getName]]} {
    utl::error FLW 970 "Port [$bterm getName] has no side in PIN_SIDES."
  }
}

# a macro's span along an edge, when it stands within reach of it
proc edge_span {inst side reach} {
  upvar die_box die_box dbu dbu
  lassign $die_box die_llx die_lly die_urx die_ury
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }] llx lly urx ury
  switch $side {
    N { return [expr {$die_ury - $ury < $reach ? [list $llx $urx] : {}}] }
    S { return [expr {$lly - $die_lly < $reach ? [list $llx $urx] : {}}] }
    E { return [expr {$die_urx - $urx < $reach ? [list $lly $ury] : {}}] }
    W { return [expr {$llx - $die_llx < $reach ? [list $lly $ury] : {}}] }
  }
}

# partition pins on a side that faces the edge from beyond reach, but from
# no more than twice as far
proc facing_pins {side reach} {
  upvar dbu dbu die_box die_box
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set pin_box [$iterm getBBox]
      switch $side {
        E { set facing [expr {[$pin_box xMax] == [$box xMax]}]; set along [$pin_box yMin] }
        W { set facing [expr {[$pin_box xMin] == [$box xMin]}]; set along [$pin_box yMin] }
        N { set facing [expr {[$pin_box yMax] == [$box yMax]}]; set along [$pin_box xMin] }
        S { set facing [expr {[$pin_box yMin] == [$box yMin]}]; set along [$pin_box xMin] }
      }
      if {$facing && [edge_span $inst $side $reach] eq {} && [edge_span $inst $side [expr {2 * $reach}]] ne {}} {
        lappend found [expr {double($along) / $dbu}]
      }
    }
  }
  return $found
}

set reach 20.0
set clearance 1.0
set spread 0.5
dict for {side names} $side_ports {
  if {![llength $names]} continue
  if {$side in {N S}} {
    set layer $::env(PIN_LAYER_NS)
    set low [expr {$die_llx + $clearance}]
    set high [expr {$die_urx - $clearance}]
  } else {
    set layer $::env(PIN_LAYER_EW)
    set low [expr {$die_lly + $clearance}]
    set high [expr {$die_ury - $clearance}]
  }

  # the longest free stretch
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set span [edge_span $inst $side $reach]
      if {[llength $span]} {
        lappend taken [list [expr {[lindex $span 0] - $clearance}] [expr {[lindex $span 1] + $clearance}]]
      }
    }
  }
  set from $low
  set to $low
  set start $low
  foreach span [lsort -real -index 0 [concat $taken [list [list $high $high]]]] {
    lassign $span span_low span_high
    set end [expr {min($span_low, $high)}]
    if {$end - $start > $to - $from} {
      set from $start
      set to $end
    }
    set start [expr {max($start, $span_high)}]
  }

  # The south edge's pins enter at the foot of the east column, from where
  # the column leads north to the band and the channel east to the strip.
  if {$side eq "S" && [info exists ::env(EAST_COLUMN_SPAN)]} {
    lassign $::env(EAST_COLUMN_SPAN) from to
  }

  # gathered level with the partition pins that face the edge
  set facing [facing_pins $side $reach]
  if {[llength $facing]} {
    set middle [expr {([tcl::mathfunc::min {*}$facing] + [tcl::mathfunc::max {*}$facing]) / 2}]
    set half [expr {max([tcl::mathfunc::max {*}$facing] - [tcl::mathfunc::min {*}$facing], [llength $names] * $spread) / 2}]
    set from [expr {max($from, $middle - $half)}]
    set to [expr {min($to, $middle + $half)}]
  }

  set step [expr {($to - $from) / [llength $names]}]
  if {$step < 0.2} {
    utl::error FLW 971 "Edge $side is too short for [llength $names] pins."
  }
  for {set index 0} {$index < [llength $names]} {incr index} {
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $side {
      N { set location [list $position $die_ury] }
      S { set location [list $position $die_lly] }
      E { set location [list $die_urx $position] }
      W { set location [list $die_llx $position] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -force_to_die_boundary
  }
  utl::info FLW 972 [format "%d pins on edge %s from %.2f to %.2f um, every %.3f um." [llength $names] $side $from $to $step]
}
