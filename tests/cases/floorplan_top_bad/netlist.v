module bad_top (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire n1, n2, n3, near;

  part_block u_part_0 ();
  part_block u_part_1 ();
  sense_box u_sensor (.en(near));
  BUFx2_ASAP7_75t_L buf_near (.A(scan_en), .Y(near));
  SDFHx1_ASAP7_75t_L flop_a (.CLK(clk), .SE(scan_en), .SI(scan_in[0]), .QN(n1));
  SDFHx1_ASAP7_75t_L flop_b (.CLK(clk), .SE(scan_en), .SI(n1), .QN(n2));
  SDFHx1_ASAP7_75t_L flop_c (.CLK(clk), .SE(scan_en), .SI(n2), .QN(n3));
  SDFHx1_ASAP7_75t_L flop_d (.CLK(clk), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  BUFx2_ASAP7_75t_L buf_out (.A(n3), .Y(scan_out[0]));
endmodule
