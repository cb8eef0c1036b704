# Swaps taken back at the slow corner, lowest slack first, where a cell
# lies on a path under the guard band of this session's constraints. At the
# top this covers what the swap session cannot see: shift-mode port budgets,
# which leave the AXI port paths less slack than the functional period
# does, and paths through the partition pins and the top's ports, which the
# top's timing reads up to 15 ps above flat timing of the same layout, since
# flat timing counts port delays from another register and the partitions'
# views stand in for their cells.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(SWAP_ODB)
set ::clock_tree_built 1
read_sdc $::env(SWAP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SWAP_SPEF)
source $::env(ECO2_CONES)

set guard $::env(TAKE_BACK_GUARD_PS)
set start_setup [worst_slack -max]

proc setup_slack {inst} {
  set setup 1e30
  foreach pin [get_pins -of_objects $inst] {
    set value [get_property $pin slack_max]
    if {$value ne "INF" && $value < $setup} {
      set setup $value
    }
  }
  return $setup
}

# the cells that this session judges: all, or those on paths through the
# partitions' pins and the top's data ports
set judged {}
if {$::env(TAKE_BACK_SCOPE) eq "boundary"} {
  set sources [all_inputs -no_clocks]
  set sinks [all_outputs]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sources {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
      lappend sinks {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"]
    }
  }
  foreach cell [concat [fanout_cells $sources] [fanin_cells $sinks]] {
    dict set judged [get_name $cell] 1
  }
}

set list [open $::env(SWAP_LIST)]
set rows [split [string trim [read $list]] \n]
close $list
set order {}
set kept_rows {}
foreach row $rows {
  lassign [split $row \t] name master twin
  if {[dict size $judged] > 0 && ![dict exists $judged $name]} {
    lappend kept_rows $row
    continue
  }
  lappend order [list $row [setup_slack [get_cells $name]]]
}

set undone {}
foreach entry [lsort -real -index 1 $order] {
  lassign $entry row
  lassign [split $row \t] name master twin
  set inst [get_cells $name]
  set setup [setup_slack $inst]
  if {$setup < $guard} {
    replace_cell $inst $master
    lappend undone [join [list $name $master $twin [format %.1f $setup]] \t]
    continue
  }
  lappend kept_rows $row
}
set list [open $::env(SWAP_LIST) w]
puts -nonewline $list [join [lsort $kept_rows] \n]
close $list
set list [open $::env(SWAP_UNDONE) w]
puts -nonewline $list [join $undone \n]
close $list
utl::info FLW 986 [format "%s: %d swaps kept, %d taken back under the %.1f ps guard band; setup %.1f to %.1f ps." \
  [file tail $::env(SWAP_SDC)] [llength $kept_rows] [llength $undone] $guard $start_setup [worst_slack -max]]
write_db $::env(SWAP_OUT)
