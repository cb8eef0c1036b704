# Hold buffers of a routed level by the class of the path that each one
# delays, at the fast corner unless HOLD_CORNER names the slow one with the flow's own constraints (scan enable
# free, so shift paths count too). Writes one line per buffer for
# scripts/hold_classes.py.
set results $::env(RESULTS_DIR)
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $library
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

set report $::env(HOLD_CLASSES)
set channel [open $report w]
close $channel
foreach buffer [get_cells -quiet hold*] {
  set name [get_full_name $buffer]
  set channel [open $report a]
  puts $channel "BUFFER $name"
  close $channel
  report_checks -through [get_pins $name/A] -path_delay min -format full_clock_expanded -digits 2 >> $report
}
puts "hold classes: [llength [get_cells -quiet hold*]] buffers"
