module acl_header_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         control_ready,
  input  logic         hdr_valid,
  input  logic [119:0] hdr_data,
  input  logic         commit_now,
  input  logic         active_bank,
  input  logic         live,
  input  logic         alloc_ok,
  output logic         valid,
  output logic         commit,
  output logic         bank,
  output logic         lookup_live,
  output logic         lookup_alloc,
  output logic [103:0] tuple,
  output logic [15:0]  handle,
  output logic [2:0]   slot,
  output logic         overrun
);

  logic accept;

  // a header right after an accepted one breaks the stream contract
  assign accept = hdr_valid & ~valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      commit <= 1'b0;
      overrun <= 1'b0;
      slot <= '0;
    end else begin
      valid <= accept;
      commit <= commit_now & control_ready;
      overrun <= hdr_valid & valid;
      if (accept) begin
        slot <= slot + 3'd1;
      end
    end
  end

  // Bank and flags are taken every cycle, so a commit without a header
  // still carries the new bank to the cache. The control block registers
  // rst_n once, so in the first cycle after rst_n falls its outputs still
  // hold their old values, and control_ready masks them.
  always_ff @(posedge clk) begin
    tuple <= hdr_data[119:16];
    handle <= hdr_data[15:0];
    bank <= active_bank & control_ready;
    lookup_live <= live & control_ready;
    lookup_alloc <= alloc_ok & control_ready;
  end

endmodule
