# times in ps, loads in fF
if {![info exists clock_period]} {
  set clock_period 840
}

# clocks
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation; the SRAM views are typical only, so they take 10%
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64}]

# port environment: the top's repeaters drive every input and load every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# partition budget: a path between levels gets 0.3 x 840 = 252 ps in the
# driving partition, 0.4 x 840 = 336 ps of top wire and repeaters, and
# 252 ps in the receiving one, so 252 + 336 = 588 ps lie outside on either
# side of a port; shift mode scales the same shares to its own period. The
# shares stand in one file, beside this one, for both partitions.
source [file join [file dirname [info script]] partition_budgets.tcl]
set input_outside [expr {($partition_budget_driving + $partition_budget_wire) * $clock_period}]
set output_outside [expr {($partition_budget_wire + $partition_budget_receiving) * $clock_period}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $input_outside [all_inputs -no_clocks]
set_input_delay {*}$outside -min $partition_budget_min_ps [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_outside [all_outputs]
set_output_delay {*}$outside -min $partition_budget_min_ps [all_outputs]

# test controls: scan_en and test_mode hold still in both sign-off modes and
# change only between shifts, so the flow gives them the whole period and
# does not size the scan enable tree for a speed that no test uses
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
