source $::env(FLOW_DIR)/common/reports.tcl

# SRAMs onto their early branch
attach_sram_clocks
detailed_placement
estimate_parasitics -placement
report_sram_clocks

# scan chains by clock leaf, ahead of hold repair
source $::env(FLOW_DIR)/common/scan_reorder.tcl
reorder_chains_by_leaf $::env(REPORTS_DIR)/scan_chains.txt

# Port budgets count from the registers' mean clock arrival, which only
# the built tree gives, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_sram_clocks
write_def $::env(RESULTS_DIR)/4_cts.def
write_stage_summary $::env(REPORTS_DIR)/4_cts_summary.txt "clock tree"
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.txt
report_checks -path_delay min_max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/4_cts_paths.txt
