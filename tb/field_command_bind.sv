bind field_search field_command_check u_command_check (.clk(clk), .rst_n(rst_n), .cfg_valid(cfg_valid));
