module field_search (in, out);
 input in;
 output out;

 wire [3:0] chain;

 BUFx2_ASAP7_75t_L buffer_0 (.A(in),
    .Y(chain[0]));
 BUFx2_ASAP7_75t_L buffer_1 (.A(chain[0]),
    .Y(chain[1]));
 BUFx2_ASAP7_75t_L buffer_2 (.A(chain[1]),
    .Y(chain[2]));
 BUFx2_ASAP7_75t_L buffer_3 (.A(chain[2]),
    .Y(chain[3]));
 BUFx2_ASAP7_75t_L buffer_4 (.A(chain[3]),
    .Y(out));
endmodule
