set top $env(SYNTH_TOP)
set out $env(SYNTH_DIR)

set_thread_count $env(SYNTH_THREADS)

# slow corner first, macros last
read_liberty {*}$env(SYNTH_LIBS)
set_dont_use -quiet $env(SYNTH_DONT_USE)
read_lef {*}$env(SYNTH_LEFS)

# registers pair by name with the RTL for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port delays count from the registers' mean clock arrival (at_mean_arrival
# after the tree), so the tree's depth is not to be added at the ports.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_self_check > $out/self_check.txt

write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v
