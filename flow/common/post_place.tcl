source $::env(FLOW_DIR)/common/reports.tcl

write_def $::env(RESULTS_DIR)/3_place.def
write_stage_summary $::env(REPORTS_DIR)/3_place_summary.txt "detailed placement"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_paths.txt
