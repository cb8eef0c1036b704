# Each partition instance is read as its own routed netlist and SPEF, as it
# was closed against its budgets, and the top's constraints are read as
# they stand.
set project [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set report_dir [file join $project build acl_classifier flat_timing]
file mkdir $report_dir

proc level_result {project level name} {
  return [file join $project build $level results asap7 $level base $name]
}

# libraries: standard cells of each threshold voltage in use, the fakerams
# (typical views at both corners) and the sensor's own views
define_corners slow fast
set corner_tags {slow SS fast FF}
set sensor_tags {slow ss fast ff}
foreach corner {slow fast} {
  set tag [dict get $corner_tags $corner]
  foreach vt $::env(FLAT_VT) {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $::env(FLAT_MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  read_liberty -corner $corner $project/views/droop_temp_sensor_[dict get $sensor_tags $corner].lib
}

# netlists: partitions first, so that the top links their modules
set top [lindex [lindex $::env(FLAT_LEVELS) 0] 0]
foreach group [lrange $::env(FLAT_LEVELS) 1 end] {
  read_verilog [level_result $project [lindex $group 0] 6_final.v]
}
read_verilog [level_result $project $top 6_final.v]
link_design $top

# parasitics: the top's, then each partition instance's at its own path
foreach corner {slow fast} {
  read_spef -corner $corner [level_result $project $top 6_final.spef]
  foreach group [lrange $::env(FLAT_LEVELS) 1 end] {
    foreach instance [lrange $group 1 end] {
      read_spef -corner $corner -path $instance [level_result $project [lindex $group 0] 6_final.spef]
    }
  }
}

# the top's sign-off constraints of the mode, on the built trees
set ::clock_tree_built 1
read_sdc $project/sdc/$top.$mode.sdc
set_propagated_clock [all_clocks]

set failed 0
set summary [open $report_dir/$mode.txt w]
puts $summary "flat timing, mode $mode"
foreach corner {slow fast} {
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set worst [worst_slack -corner $corner -$delay]
    set total [total_negative_slack -corner $corner -$delay]
    puts $summary [format "%-5s %-5s worst %8.1f ps, total %10.1f ps" $corner $check $worst $total]
    if {$worst < 0} {
      set failed 1
    }
    report_checks -corner $corner -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
      -format end > $report_dir/$mode.$corner.$check.end.txt
    report_checks -corner $corner -path_delay $delay -group_path_count 5 -fields {slew cap fanout} \
      -digits 1 > $report_dir/$mode.$corner.$check.paths.txt
  }
}

# paths across each partition's edge, into it and out of it
puts $summary "\nworst slack across partition edges (setup at slow, hold at fast)"
foreach group [lrange $::env(FLAT_LEVELS) 1 end] {
  foreach instance [lrange $group 1 end] {
    set inputs [get_pins -of_objects [get_cells $instance] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $instance] -filter "direction == output"]
    set line [format "%-18s" $instance]
    foreach {label pins} [list into $inputs out $outputs] {
      foreach {corner delay} {slow max fast min} {
        set paths [find_timing_paths -corner $corner -path_delay $delay -through $pins -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        append line [format "  %s %s %8s" $label [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
      }
    }
    puts $summary $line
  }
}
close $summary

puts [read [set channel [open $report_dir/$mode.txt]]]
close $channel
if {$failed} {
  puts "flat timing: $mode fails"
  exit 1
}
puts "flat timing: $mode passes"
exit 0
