module block (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire q;

 DFFHQNx1_ASAP7_75t_L flop_a (.CLK(clk),
    .D(data_in),
    .QN(q));
 BUFx2_ASAP7_75t_L buf_out (.A(q),
    .Y(data_out));
endmodule
