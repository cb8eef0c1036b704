module acl_lookup_delay (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_valid,
  input  logic        in_commit,
  input  logic        in_bank,
  input  logic        in_live,
  input  logic        in_alloc,
  input  logic [15:0] in_handle,
  input  logic [2:0]  in_slot,
  input  logic [2:0]  in_class,
  output logic        lookup_valid,
  output logic        lookup_commit,
  output logic        lookup_bank,
  output logic        lookup_live,
  output logic        lookup_alloc,
  output logic [15:0] lookup_handle,
  output logic [2:0]  lookup_slot,
  output logic [2:0]  lookup_class
);

  // cycle 1 to cycle 8 for the header fields, cycle 3 to cycle 8 for the class
  localparam int DEPTH = 7;

  logic [DEPTH-1:0] valid_line;
  logic [DEPTH-1:0] commit_line;
  logic [DEPTH-1:0] bank_line;
  logic [DEPTH-1:0] live_line;
  logic [DEPTH-1:0] alloc_line;
  logic [15:0]      handle_line [DEPTH];
  logic [2:0]       slot_line [DEPTH];
  logic [2:0]       class_line [DEPTH-2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_line <= '0;
      commit_line <= '0;
    end else begin
      valid_line <= {valid_line[DEPTH-2:0], in_valid};
      commit_line <= {commit_line[DEPTH-2:0], in_commit};
    end
  end

  always_ff @(posedge clk) begin
    bank_line <= {bank_line[DEPTH-2:0], in_bank};
    live_line <= {live_line[DEPTH-2:0], in_live};
    alloc_line <= {alloc_line[DEPTH-2:0], in_alloc};
    handle_line[0] <= in_handle;
    slot_line[0] <= in_slot;
    class_line[0] <= in_class;
    for (int stage = 1; stage < DEPTH; stage++) begin
      handle_line[stage] <= handle_line[stage-1];
      slot_line[stage] <= slot_line[stage-1];
    end
    for (int stage = 1; stage < DEPTH - 2; stage++) begin
      class_line[stage] <= class_line[stage-1];
    end
  end

  assign lookup_valid = valid_line[DEPTH-1];
  assign lookup_commit = commit_line[DEPTH-1];
  assign lookup_bank = bank_line[DEPTH-1];
  assign lookup_live = live_line[DEPTH-1];
  assign lookup_alloc = alloc_line[DEPTH-1];
  assign lookup_handle = handle_line[DEPTH-1];
  assign lookup_slot = slot_line[DEPTH-1];
  assign lookup_class = class_line[DEPTH-3];

endmodule
