module xp_cache_valid #(
  parameter int WAYS = 8
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            clear,
  input  logic [7:0]      lookup_row,
  output logic [WAYS-1:0] lookup_ways,
  input  logic [7:0]      write_row,
  input  logic            write,
  output logic [WAYS-1:0] victim
);

  localparam int POINTER_WIDTH = $clog2(WAYS);

  logic [255:0][WAYS-1:0]          valid;
  logic [255:0][POINTER_WIDTH-1:0] pointer;
  logic [WAYS-1:0]                 row_invalid;
  logic [WAYS-1:0]                 lowest_invalid;
  logic [POINTER_WIDTH-1:0]        row_pointer;
  logic                            any_invalid;
  logic                            advance;
  logic [POINTER_WIDTH-1:0]        next_pointer;

  assign lookup_ways = valid[lookup_row];

  // victim: lowest invalid way, else the round-robin way
  // The victim is registered one cycle ahead of the write. Only the pending write itself
  // or a commit can change the row meanwhile, and a commit drops that write.
  assign row_invalid = ~valid[write_row];
  assign row_pointer = pointer[write_row];
  assign any_invalid = |row_invalid;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      lowest_invalid[way] = row_invalid[way] & ~|(row_invalid & ((WAYS'(1) << way) - WAYS'(1)));
    end
  end

  always_ff @(posedge clk) begin
    victim <= any_invalid ? lowest_invalid : WAYS'(1) << row_pointer;
    advance <= !any_invalid;
    next_pointer <= (row_pointer == POINTER_WIDTH'(WAYS - 1)) ? '0 : row_pointer + 1'b1;
  end

  // a commit clears every valid bit, and wins over a write in the same cycle
  always_ff @(posedge clk) begin
    for (int set = 0; set < 256; set++) begin
      if (!reset_n || clear) begin
        valid[set] <= '0;
      end else if (write && write_row == 8'(set)) begin
        valid[set] <= valid[set] | victim;
      end
    end
  end

  // a commit clears the replacement state together with the valid bits
  always_ff @(posedge clk) begin
    for (int set = 0; set < 256; set++) begin
      if (!reset_n || clear) begin
        pointer[set] <= '0;
      end else if (write && advance && write_row == 8'(set)) begin
        pointer[set] <= next_pointer;
      end
    end
  end

endmodule
