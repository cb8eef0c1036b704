(* blackbox *)
module droop_temp_sensor (
  input  wire       clk,
  input  wire       en,
  input  wire [1:0] ch_sel,
  output wire [9:0] code,
  output wire       valid
);
endmodule
