module acl_reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic pipe_reset_n,
  output logic engine_reset_n,
  output logic result_enable
);

  localparam logic [3:0] RESULT_DEPTH = 4'd13;

  logic [3:0] settle_count;

  // one copy for the header band, one for the east column
  always_ff @(posedge clk) begin
    pipe_reset_n <= rst_n;
    engine_reset_n <= rst_n;
  end

  // Cache outputs are let through only from the 13th cycle after rst_n
  // rises, when the first new result can arrive. Earlier ones belong to
  // lookups from before the reset, whatever depth the cache resets at.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (settle_count != RESULT_DEPTH) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign result_enable = rst_n & (settle_count == RESULT_DEPTH);

endmodule
