if {![info exists clock_period]} {
  set clock_period 840
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_input_delay -clock clk -max 760 [get_ports din]
set_input_delay -clock clk -min 40 [get_ports din]
set_output_delay -clock clk -max 100 [get_ports {dout_a dout_b}]
set_output_delay -clock clk -min 0 [get_ports {dout_a dout_b}]
