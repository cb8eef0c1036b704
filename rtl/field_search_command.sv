module field_search_command (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         level1_busy,
  input  logic [1:0]   level2_busy,
  input  logic         class_busy,
  output logic         table_bank,
  output logic [5:0]   table_index,
  output logic [31:0]  table_data,
  output logic [255:0] staging,
  output logic         root_write,
  output logic         level1_write,
  output logic [1:0]   level2_write,
  output logic         class_write
);

  localparam logic [2:0] OP_STAGING = 3'd0;
  localparam logic [2:0] OP_ROOT = 3'd1;
  localparam logic [2:0] OP_LEVEL1 = 3'd2;
  localparam logic [2:0] OP_LEVEL2 = 3'd3;
  localparam logic [2:0] OP_CLASS = 3'd4;

  // A command already taken must finish its SRAM write, even when it was
  // deferred into the first cycles of a core reset, so the command state
  // takes the reset one register later than the lookup pipeline.
  logic command_reset_n;

  always_ff @(posedge clk) begin
    command_reset_n <= reset_n;
  end

  // command register
  logic       command_valid;
  logic [2:0] op;

  always_ff @(posedge clk) begin
    if (!command_reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      op <= cfg_addr[9:7];
      table_bank <= cfg_addr[6];
      table_index <= cfg_addr[5:0];
      table_data <= cfg_data;
    end
  end

  // staging register
  for (genvar word = 0; word < 8; word++) begin : staging_word
    logic        enable;
    logic        gated_clk;
    logic [31:0] word_data;

    assign enable = command_valid && op == OP_STAGING && table_index[2:0] == 3'(word);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_data <= table_data;
    end

    assign staging[32*word +: 32] = word_data;
  end

  assign root_write = command_valid && op == OP_ROOT;

  // An SRAM write waits one cycle when a lookup reads that SRAM in the
  // command's first cycle. Lookups are two or more cycles apart, so the
  // next cycle is always free.
  logic write_request;
  logic write_busy;
  logic write_pending;

  assign write_request = (command_valid || write_pending) && (op == OP_LEVEL1 || op == OP_LEVEL2 || op == OP_CLASS);

  always_comb begin
    case (op)
      OP_LEVEL1: write_busy = level1_busy;
      OP_LEVEL2: write_busy = level2_busy[table_bank];
      default:   write_busy = class_busy;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!command_reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_request && write_busy;
    end
  end

  assign level1_write = write_request && !write_busy && op == OP_LEVEL1;
  assign level2_write[0] = write_request && !write_busy && op == OP_LEVEL2 && !table_bank;
  assign level2_write[1] = write_request && !write_busy && op == OP_LEVEL2 && table_bank;
  assign class_write = write_request && !write_busy && op == OP_CLASS;

endmodule
