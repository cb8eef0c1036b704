source $::env(FLOW_DIR)/common/reports.tcl

# Read once for all corners, as the stock report does, the parasitics left
# fast-corner hold a few ps off sign-off's, so each corner reads them here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

write_stage_summary $::env(REPORTS_DIR)/6_final_summary.txt "routed"
report_checks -path_delay min_max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/6_final_paths.txt
report_clock_skew > $::env(REPORTS_DIR)/6_final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_limits.txt
