module tiny_top (clk, din, dout_a, dout_b);
  input clk;
  input din;
  output dout_a;
  output dout_b;
  wire d_q;
  wire a_out;
  wire b_out;
  DFFHQNx1_ASAP7_75t_L r_in (.CLK(clk), .D(din), .QN(d_q));
  tiny_part u_a (.clk(clk), .din(d_q), .dout(a_out));
  tiny_part u_b (.clk(clk), .din(d_q), .dout(b_out));
  DFFHQNx1_ASAP7_75t_L r_a (.CLK(clk), .D(a_out), .QN(dout_a));
  DFFHQNx1_ASAP7_75t_L r_b (.CLK(clk), .D(b_out), .QN(dout_b));
endmodule
