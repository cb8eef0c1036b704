# Ports go to the edges that PIN_SIDES names (N, S, E or W followed by a
# port pattern), in the order given along each edge, spread evenly over
# the longest stretch of the edge that no macro covers.
proc box_microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}

set block [ord::get_db_block]
lassign [box_microns [$block getDieArea]] die_llx die_lly die_urx die_ury

# ports of each side, in order, each bus by ascending bit
set side_ports {N {} S {} E {} W {}}
set placed {}
foreach entry $::env(PIN_SIDES) {
  lassign [split $entry :] side pattern
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && ![dict exists $placed $name] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names $name
    }
  }
  foreach name [lsort -dictionary $names] {
    dict set placed $name $side
    dict lappend side_ports $side $name
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $placed [$bterm getName]]} {
    utl::error FLW 920 "Port [$bterm getName] has no side in PIN_SIDES."
  }
}

# the longest free stretch of an edge: the edge less the macros that
# stand within reach of it, each widened by its row halo, so that pins
# face the widest gap between macro stacks
proc free_stretch {side low high} {
  lassign [box_microns [[ord::get_db_block] getDieArea]] die_llx die_lly die_urx die_ury
  set reach 20.0
  set halo [expr {max($::env(MACRO_ROWS_HALO_X), $::env(MACRO_ROWS_HALO_Y))}]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_microns [$inst getBBox]] llx lly urx ury
    switch $side {
      N { set near [expr {$die_ury - $ury < $reach}]; set span [list $llx $urx] }
      S { set near [expr {$lly - $die_lly < $reach}]; set span [list $llx $urx] }
      E { set near [expr {$die_urx - $urx < $reach}]; set span [list $lly $ury] }
      W { set near [expr {$llx - $die_llx < $reach}]; set span [list $lly $ury] }
    }
    if {$near} {
      lappend taken [list [expr {[lindex $span 0] - $halo}] [expr {[lindex $span 1] + $halo}]]
    }
  }
  set best [list $low $low]
  set start $low
  foreach span [lsort -real -index 0 [concat $taken [list [list $high $high]]]] {
    lassign $span from to
    set end [expr {min($from, $high)}]
    if {$end - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $end]
    }
    set start [expr {max($start, $to)}]
  }
  return $best
}

# corners stay clear for the top's wiring around the block
set corner 4.0
dict for {side names} $side_ports {
  if {![llength $names]} continue
  if {$side in {N S}} {
    set layer $::env(PIN_LAYER_NS)
    lassign [free_stretch $side [expr {$die_llx + $corner}] [expr {$die_urx - $corner}]] from to
  } else {
    set layer $::env(PIN_LAYER_EW)
    lassign [free_stretch $side [expr {$die_lly + $corner}] [expr {$die_ury - $corner}]] from to
  }
  set step [expr {($to - $from) / [llength $names]}]
  if {$step < 0.2} {
    utl::error FLW 921 "Edge $side is too short for [llength $names] pins."
  }

  # the k-th pin sits (k + 1/2) steps along the stretch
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
  utl::info FLW 922 "[llength $names] pins on edge $side, every [format %.2f $step] um."
}
