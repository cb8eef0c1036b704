source $::env(FLOW_DIR)/common/reports.tcl

write_stage_summary $::env(REPORTS_DIR)/5_1_grt_summary.txt "global route"
report_checks -path_delay min_max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_1_grt_paths.txt
