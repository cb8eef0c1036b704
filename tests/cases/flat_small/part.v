module tiny_part (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire q;
  DFFHQNx1_ASAP7_75t_L r_reg (.CLK(clk), .D(din), .QN(q));
  INVx1_ASAP7_75t_L u_inv (.A(q), .Y(dout));
endmodule
