source $::env(FLOW_DIR)/common/macros.tcl

# The way SRAMs stand in columns and face a logic spine, which holds the tag
# compares, the valid bits and the pending-miss table. Up to ten ways, a
# west column (pins east) and an east column (pins west) face one spine.
# Above ten, a third column stands back to back with the second and faces
# a second spine along the east edge, where the results leave. Each column
# splits into a lower and an upper stack around a gap at mid height, where
# the lookup, fill and miss pins come in from the west and the results
# leave to the east.
lassign [core_box] core_llx core_lly core_urx core_ury

set ways [macros_matching $::env(MACRO_WAY_PATTERN)]
set columns [expr {[llength $ways] > 10 ? 3 : 2}]
set per_column [expr {([llength $ways] + $columns - 1) / $columns}]
set way_width [macro_width [lindex $ways 0]]
set way_height [macro_height [lindex $ways 0]]

# stacked ways stand one grid step apart, closer than their halos, so no
# sliver of rows is left between them
set step [above $way_height]
set lower [expr {$per_column / 2}]
if {$core_lly + $per_column * $step > $core_ury} {
  utl::error FLW 913 "The core is too low for $per_column ways in a column."
}

# column places; the spines share the free width by the ways that face them
set free [expr {$core_urx - $core_llx - $columns * $way_width}]
if {$columns == 2} {
  set column_x [list $core_llx [left_of $core_urx $way_width]]
  set column_orient {MY R0}
} else {
  set first_spine [expr {$free * 2 * $per_column / [llength $ways]}]
  set middle_x [left_of [expr {$core_llx + $way_width + $first_spine + $way_width}] $way_width]
  set column_x [list $core_llx $middle_x [right_of [expr {$middle_x + $way_width}]]]
  set column_orient {MY R0 MY}
}

# A column with fewer ways leaves its free slot next to the gap, so that
# the east pins spread over the gap and the free slot, at mid height, and
# not over the strip above the upper stack.
set slot_order {}
for {set slot 0} {$slot < $lower} {incr slot} {
  lappend slot_order $slot
}
for {set slot [expr {$per_column - 1}]} {$slot >= $lower} {incr slot -1} {
  lappend slot_order $slot
}

set index 0
foreach x $column_x orient $column_orient {
  set count [expr {min($per_column, [llength $ways] - $index)}]
  foreach slot [lsort -integer [lrange $slot_order 0 [expr {$count - 1}]]] {
    if {$slot < $lower} {
      set y [expr {$core_lly + $slot * $step}]
    } else {
      set y [below [expr {$core_ury - ($per_column - 1 - $slot) * $step}] $way_height]
    }
    place_macro [lindex $ways $index] $x $y $orient
    incr index
  }
}
