set_input_delay 100 -clock [get_clocks {clk}] -max -add_delay [get_ports {key_vaild}]
