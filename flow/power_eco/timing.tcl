# Endpoint slack of one mode at one corner, from the flow's extraction.
# One corner a session, as the sign-off times them.
set corner $::env(TIMING_CORNER)
foreach library [expr {$corner eq "ss" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $library
}
read_db $::env(TIMING_ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

set table [open $::env(TIMING_OUT) w]
foreach side {max min} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    puts $table [join [list $side [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name [$end pin]]] \t]
  }
  puts $table [join [list worst_$side [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]] \t]
}
close $table
utl::info FLW 980 [format "%s at %s: setup %.1f ps, hold %.1f ps." [file tail $::env(TIMING_SDC)] $corner \
  [worst_slack -max] [worst_slack -min]]
