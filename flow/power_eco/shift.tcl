# Shift mode at the slow corner: the swaps were chosen with the functional
# period, but the top's shift-mode port budgets leave paths with less slack
# in shift mode than the functional timing shows, so any swap whose cell
# now lies on a shift path under the guard band is taken back, lowest
# slack first.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(SWAP_ODB)
set ::clock_tree_built 1
read_sdc $::env(SWAP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SWAP_SPEF)

set guard $::env(SWAP_SHIFT_GUARD_PS)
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

set list [open $::env(SWAP_LIST)]
set rows [split [string trim [read $list]] \n]
close $list
set order {}
foreach row $rows {
  lassign [split $row \t] name master twin
  lappend order [list $row [setup_slack [get_cells $name]]]
}

set kept_rows {}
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
utl::info FLW 986 [format "%d swaps kept, %d taken back under the %.1f ps shift-mode guard band; setup %.1f to %.1f ps." \
  [llength $kept_rows] [llength $undone] $guard $start_setup [worst_slack -max]]
write_db $::env(SWAP_OUT)
