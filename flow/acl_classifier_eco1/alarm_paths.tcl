# setup at the slow corner and hold at the fast one, into and out of the alarm registers
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ALARM_ODB) $::env(ALARM_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ALARM_SPEF)
}
set registers [get_cells {u_sensor_ctrl.alarm*}]
set inputs [get_pins -of_objects $registers -filter "name==D"]
set outputs [get_pins -of_objects $registers -filter "name==QN"]
set report [open $::env(ALARM_REPORT) w]
foreach {label corner delay direction pins} [list \
    "into the alarm registers, setup, slow" slow max -to $inputs \
    "into the alarm registers, hold, fast" fast min -to $inputs \
    "out of the alarm registers, setup, slow" slow max -from $outputs \
    "out of the alarm registers, hold, fast" fast min -from $outputs] {
  foreach path [find_timing_paths $direction $pins -path_delay $delay -corner $corner \
      -group_path_count 4 -endpoint_path_count 1] {
    puts $report [format "%-40s %-36s %-36s %8.1f" $label [get_full_name [$path startpoint]] \
      [get_full_name [$path endpoint]] [expr {[$path slack] * 1e12}]]
  }
}
close $report
