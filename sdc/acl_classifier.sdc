# times in ps, loads in fF

# functional figures, unless a mode's constraints set their own first
if {![info exists clock_period]} {
  set clock_period 840
  set axi_clock_period 1680
  set sensor_clock_edges {1 2 33}
}

# The flow reads this file alone, with scan_en and test_mode free, and gives
# them the whole period: they change only between shifts, and the sign-off
# modes hold them by case analysis under their own budget.
if {![info exists budgets]} {
  set budgets {header 340 result 420 alarm 460 axi 760 other 420 test 0}
}

# core clock
create_clock -name clk -period $clock_period [get_ports clk]

# The AXI clock is divided from clk outside the block and rises with every
# other clk edge, so both are declared with aligned waveforms and every
# crossing is timed as a synchronous path.
create_clock -name s_axi_aclk -period $axi_clock_period -waveform [list 0 [expr {$axi_clock_period / 2}]] \
  [get_ports s_axi_aclk]

# The sensor clock is clk gated to one cycle in 16 by the sensor controller's
# clock gate. In shift mode the gate's test enable passes every edge, so the
# shift constraints give edges 1 2 3.
create_generated_clock -name sensor_clk -source [get_ports clk] -edges $sensor_clock_edges \
  [get_pins u_sensor_ctrl.u_sensor_clock_gate.u_icg/GCLK]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation, 10% on the rule SRAMs, whose views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, counted from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival s_axi_aclk]

# west: header stream
set header_inputs [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core -max [dict get $budgets header] $header_inputs
set_input_delay {*}$core -min 0 $header_inputs

# east: results and resolutions
set result_outputs [get_ports {res_valid res_data[*] mres_valid mres_data[*]}]
set_output_delay {*}$core -max [dict get $budgets result] $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# north: AXI4-Lite, reset included
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max [dict get $budgets axi] $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max [dict get $budgets axi] $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# north: alarm
set_output_delay {*}$core -max [dict get $budgets alarm] [get_ports {alarm[*]}]
set_output_delay {*}$core -min 0 [get_ports {alarm[*]}]

# west: core reset and scan ports
set other_inputs [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$core -max [dict get $budgets other] $other_inputs
set_input_delay {*}$core -min 0 $other_inputs
set_output_delay {*}$core -max [dict get $budgets other] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# west: test controls
set_input_delay {*}$core -max [dict get $budgets test] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
