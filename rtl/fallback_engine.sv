module fallback_engine (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         queue_valid,
  input  logic [3:0]   queue_id,
  output logic         queue_pop,
  output logic [3:0]   tuple_id,
  input  logic [103:0] tuple_data,
  input  logic         rule_wr_valid,
  input  logic [7:0]   rule_wr_index,
  input  logic [287:0] rule_wr_data,
  output logic         fill_valid,
  output logic [3:0]   fill_id,
  output logic [7:0]   fill_rule,
  output logic [7:0]   fill_action,
  input  logic         fill_ready,
  output logic         busy
);

  localparam logic [7:0] LAST_RULE = 8'd255;

  logic         loading;
  logic         scanning;
  logic [3:0]   miss_id;
  logic         tuple_clk;
  logic [103:0] tuple;
  logic [7:0]   read_index;
  logic         read_done;
  logic         read_enable;
  logic         compare_valid;
  logic [7:0]   compare_index;
  logic         rule_match;
  logic         result_valid;
  logic [7:0]   result_index;
  logic         result_match;
  logic [7:0]   result_action;
  logic         match;
  logic         ram_ce;
  logic [7:0]   ram_addr;
  logic [127:0] address_word;
  logic [127:0] port_word;
  logic [31:0]  protocol_word;
  logic [6:0]   unused_protocol_bits;

  // take the next miss ID, then its tuple, then scan
  assign queue_pop = queue_valid & ~loading & ~scanning & ~fill_valid;
  assign tuple_id = miss_id;
  assign busy = loading | scanning | fill_valid;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      miss_id <= queue_id;
    end
  end

  clock_gate u_tuple_gate (
    .clk         (clk),
    .enable      (loading),
    .test_enable (scan_en),
    .gated_clk   (tuple_clk)
  );

  always_ff @(posedge tuple_clk) begin
    tuple <= tuple_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loading <= 1'b0;
      scanning <= 1'b0;
      fill_valid <= 1'b0;
      compare_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      loading <= queue_pop;
      if (loading) begin
        scanning <= 1'b1;
      end else if (match) begin
        scanning <= 1'b0;
      end
      if (match) begin
        fill_valid <= 1'b1;
      end else if (fill_ready) begin
        fill_valid <= 1'b0;
      end
      compare_valid <= read_enable;
      result_valid <= compare_valid;
    end
  end

  // one rule read per cycle
  assign read_enable = scanning & ~read_done;

  always_ff @(posedge clk) begin
    if (loading) begin
      read_index <= '0;
      read_done <= 1'b0;
    end else if (read_enable) begin
      read_index <= read_index + 8'd1;
      read_done <= read_index == LAST_RULE;
    end
  end

  // rule memories, written only while the engine is idle
  assign ram_ce = rule_wr_valid | read_enable;
  assign ram_addr = rule_wr_valid ? rule_wr_index : read_index;

  sram_256x128 u_rule_addr (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (rule_wr_valid),
    .addr  (ram_addr),
    .wdata (rule_wr_data[127:0]),
    .rdata (address_word)
  );

  sram_256x128 u_rule_port (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (rule_wr_valid),
    .addr  (ram_addr),
    .wdata (rule_wr_data[255:128]),
    .rdata (port_word)
  );

  sram_256x32 u_rule_proto (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (rule_wr_valid),
    .addr  (ram_addr),
    .wdata (rule_wr_data[287:256]),
    .rdata (protocol_word)
  );

  assign unused_protocol_bits = protocol_word[31:25];

  // compare in the cycle after the read
  fallback_engine_match u_match (
    .tuple          (tuple),
    .address_word   (address_word),
    .port_word      (port_word),
    .rule_valid     (protocol_word[24]),
    .protocol_mask  (protocol_word[15:8]),
    .protocol_value (protocol_word[7:0]),
    .match          (rule_match)
  );

  // The compare result is registered before the stop decision, because the
  // memory output delay leaves too little of the cycle for the compare, the
  // decision and its fan-out together. The two reads that follow a match
  // are dropped.
  always_ff @(posedge clk) begin
    compare_index <= read_index;
    result_index <= compare_index;
    result_match <= rule_match;
    result_action <= protocol_word[23:16];
  end

  // the last rule matches every header, so a scan always ends
  assign match = result_valid & scanning & (result_match | (result_index == LAST_RULE));

  always_ff @(posedge clk) begin
    if (match) begin
      fill_rule <= result_index;
      fill_action <= result_action;
    end
  end

  assign fill_id = miss_id;

endmodule
