module field_command_check (
  input logic clk,
  input logic rst_n,
  input logic cfg_valid
);
  import acl_ref_pkg::*;

  // A partition takes commands from the third cycle with rst_n high, so one
  // in the second would be lost without any sign at the outputs.
  longint cycle = 0;
  bit was_low = 0;
  bit after_release = 0;

  initial $display("FIELD COMMAND CHECK on %m");

  always @(posedge clk) begin
    if (after_release && cfg_valid !== 1'b0)
      fail($sformatf("cycle %0d: %m: cfg_valid %b in the second cycle with rst_n high, where the partition drops commands",
                     cycle, cfg_valid));
    after_release = was_low && rst_n === 1'b1;
    was_low = rst_n === 1'b0;
    cycle++;
  end

endmodule
