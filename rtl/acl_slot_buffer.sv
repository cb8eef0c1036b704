module acl_slot_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [2:0]   write_slot,
  input  logic [103:0] write_tuple,
  input  logic [2:0]   read_slot,
  output logic [103:0] read_tuple
);

  logic [103:0] tuples [8];

  // one clock gate per slot in place of an enable on every bit
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic         slot_clk;
    logic [103:0] slot_tuple;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid & (write_slot == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_tuple <= write_tuple;
    end

    assign tuples[slot] = slot_tuple;
  end

  assign read_tuple = tuples[read_slot];

endmodule
