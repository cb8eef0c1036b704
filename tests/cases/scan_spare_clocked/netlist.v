module scan_case (clk,
    data_in,
    scan_en,
    test_mode,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input data_in;
 input scan_en;
 input test_mode;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire chain_0_0;
 wire chain_1_0;
 wire q0_0;
 wire q0_1;
 wire q0_2;
 wire q1_0;
 wire q1_1;
 wire q1_2;
 wire q1_3;
 wire low;
 wire clock_leaf;

 TIELOx1_ASAP7_75t_L tie_low (.L(low));
 ICGx1_ASAP7_75t_L gate (.CLK(clk),
    .ENA(low),
    .GCLK(gated_clk),
    .SE(scan_en));
 BUFx4_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]),
    .Y(chain_0_0));
 BUFx4_ASAP7_75t_L scan_in_buffer_1 (.A(scan_in[1]),
    .Y(chain_1_0));
 SDFHx1_ASAP7_75t_L \first$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .QN(q0_0),
    .SE(scan_en),
    .SI(chain_0_0));
 SDFHx1_ASAP7_75t_L \gated[0]$_DFF_P_  (.CLK(gated_clk),
    .D(q0_0),
    .QN(q0_1),
    .SE(scan_en),
    .SI(q0_0));
 SDFHx2_ASAP7_75t_L \gated[1]$_DFF_P_  (.CLK(gated_clk),
    .D(q0_1),
    .QN(q0_2),
    .SE(scan_en),
    .SI(q0_1));
 SDFHx1_ASAP7_75t_L \stage[0]$_DFF_P_  (.CLK(clk),
    .D(q0_2),
    .QN(q1_0),
    .SE(scan_en),
    .SI(chain_1_0));
 SDFHx1_ASAP7_75t_L \stage[1]$_DFF_P_  (.CLK(clk),
    .D(q1_0),
    .QN(q1_1),
    .SE(scan_en),
    .SI(q1_0));
 SDFHx1_ASAP7_75t_L \stage[2]$_DFF_P_  (.CLK(clk),
    .D(q1_1),
    .QN(q1_2),
    .SE(scan_en),
    .SI(q1_1));
 SDFHx1_ASAP7_75t_L \stage[3]$_DFF_P_  (.CLK(clk),
    .D(q1_2),
    .QN(q1_3),
    .SE(scan_en),
    .SI(q1_2));
 BUFx4_ASAP7_75t_L scan_out_buffer_0 (.A(q0_2),
    .Y(scan_out[0]));
 BUFx4_ASAP7_75t_L scan_out_buffer_1 (.A(q1_3),
    .Y(scan_out[1]));
 INVx1_ASAP7_75t_L output_inverter (.A(q1_3),
    .Y(data_out));
 BUFx4_ASAP7_75t_L clock_buffer (.A(clk),
    .Y(clock_leaf));
 SDFHx1_ASAP7_75t_R spare_00_flop_0 (.CLK(clock_leaf),
    .D(low),
    .SE(low),
    .SI(low));
 SDFHx1_ASAP7_75t_R spare_01_flop_0 (.CLK(clock_leaf),
    .D(low),
    .SE(scan_en),
    .SI(low));
 SDFHx1_ASAP7_75t_R spare_02_flop_0 (.CLK(low),
    .D(low),
    .SE(low),
    .SI(low));
endmodule
