module acl_miss_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         miss_valid,
  input  logic [3:0]   miss_id,
  input  logic [2:0]   miss_slot,
  output logic [2:0]   slot_select,
  input  logic [103:0] slot_tuple,
  output logic         queue_valid,
  output logic [3:0]   queue_id,
  input  logic         queue_pop,
  input  logic [3:0]   read_id,
  output logic [103:0] read_tuple,
  output logic         busy
);

  logic         event_valid;
  logic [3:0]   event_id;
  logic [2:0]   event_slot;
  logic [103:0] tuples [16];
  logic [3:0]   queue [16];
  logic [4:0]   write_pointer;
  logic [4:0]   read_pointer;

  // allocation from the cache port, taken in cycle 13
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_id <= miss_id;
    event_slot <= miss_slot;
  end

  // copy the slot's tuple in cycle 14
  assign slot_select = event_slot;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic         entry_clk;
    logic [103:0] entry_tuple;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (event_valid & (event_id == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tuple <= slot_tuple;
    end

    assign tuples[entry] = entry_tuple;
  end

  assign read_tuple = tuples[read_id];

  // Miss IDs queue in allocation order. At most 16 entries are pending,
  // each ID once, so the queue never overflows.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (event_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      queue[write_pointer[3:0]] <= event_id;
    end
  end

  assign queue_valid = write_pointer != read_pointer;
  assign queue_id = queue[read_pointer[3:0]];
  assign busy = event_valid | queue_valid;

endmodule
