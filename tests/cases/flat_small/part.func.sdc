if {![info exists clock_period]} {
  set clock_period 840
}
create_clock -name clk -period $clock_period [get_ports clk]
source [file join [file dirname [info script]] budgets.tcl]
set input_outside [expr {($partition_budget_driving + $partition_budget_wire) * $clock_period}]
set output_outside [expr {($partition_budget_wire + $partition_budget_receiving) * $clock_period}]
set_input_delay -clock clk -max $input_outside [get_ports din]
set_input_delay -clock clk -min $partition_budget_min_ps [get_ports din]
set_output_delay -clock clk -max $output_outside [get_ports dout]
set_output_delay -clock clk -min $partition_budget_min_ps [get_ports dout]
