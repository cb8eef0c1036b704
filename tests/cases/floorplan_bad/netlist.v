module bad_floorplan (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire n0, n1, n2, n3;

  fakeram7_128x64 u_ram (.clk(clk));
  DFFHQNx1_ASAP7_75t_L flop_a (.CLK(clk), .D(n0), .QN(n1));
  DFFHQNx1_ASAP7_75t_L flop_b (.CLK(clk), .D(n1), .QN(n2));
  DFFHQNx1_ASAP7_75t_L flop_c (.CLK(clk), .D(n2), .QN(n3));
  BUFx2_ASAP7_75t_L buf_out (.A(n2), .Y(scan_out[0]));
endmodule
