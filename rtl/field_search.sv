module field_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        key_valid,
  input  logic        key_bank,
  input  logic [31:0] key_data,
  output logic [7:0]  class_data,
  input  logic        cfg_valid,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_data
);

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // tied off until the chains are stitched
  assign scan_out = 2'b00;

  // lookup valid, one bit for each cycle of the header
  logic [7:2] valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:2], key_valid};
    end
  end

  // table commands
  logic         table_bank;
  logic [5:0]   table_index;
  logic [31:0]  table_data;
  logic [255:0] staging;
  logic         root_write;
  logic         level1_write;
  logic [1:0]   level2_write;
  logic         class_write;
  logic         level2_bank;
  logic [1:0]   level2_read;

  assign level2_read[0] = valid[4] && !level2_bank;
  assign level2_read[1] = valid[4] && level2_bank;

  field_search_command u_command (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .level1_busy  (valid[2]),
    .level2_busy  (level2_read),
    .class_busy   (valid[6]),
    .table_bank   (table_bank),
    .table_index  (table_index),
    .table_data   (table_data),
    .staging      (staging),
    .root_write   (root_write),
    .level1_write (level1_write),
    .level2_write (level2_write),
    .class_write  (class_write)
  );

  // Each stage register loads only when its stage holds a lookup and is
  // read for the two cycles after. This relies on lookups being at least
  // two cycles apart.

  // key register
  logic [31:0] key;
  logic        bank;

  always_ff @(posedge clk) begin
    if (key_valid) begin
      key <= key_data;
      bank <= key_bank;
    end
  end

  // root compare, level 1 address
  logic [2:0] root_branch;
  logic [2:0] index0;

  field_search_root u_root (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (root_write),
    .write_bank  (table_bank),
    .write_index (table_index[2:0]),
    .write_data  (table_data),
    .key         (key),
    .bank        (bank),
    .branch      (root_branch)
  );

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      index0 <= root_branch;
    end
  end

  logic [5:0]   level1_address;
  logic [255:0] level1_node;

  assign level1_address = valid[2] ? {bank, 2'b00, root_branch} : {table_bank, 2'b00, table_index[2:0]};

  sram_64x256 u_level1 (
    .clk   (clk),
    .ce    (valid[2] || level1_write),
    .we    (level1_write),
    .addr  (level1_address),
    .wdata (staging),
    .rdata (level1_node)
  );

  // level 1 compare
  logic [2:0]  level1_branch;
  logic [2:0]  index1;
  logic [31:0] level2_key;

  field_search_branch u_level1_branch (
    .key    (key),
    .node   (level1_node[223:0]),
    .branch (level1_branch)
  );

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      index1 <= level1_branch;
      level2_key <= key;
      level2_bank <= bank;
    end
  end

  // level 2 address, one SRAM for each bank
  logic [5:0]   level2_bank0_address;
  logic [5:0]   level2_bank1_address;
  logic [255:0] level2_bank0_node;
  logic [255:0] level2_bank1_node;

  assign level2_bank0_address = level2_read[0] ? {index0, index1} : table_index;
  assign level2_bank1_address = level2_read[1] ? {index0, index1} : table_index;

  sram_64x256 u_level2_bank0 (
    .clk   (clk),
    .ce    (level2_read[0] || level2_write[0]),
    .we    (level2_write[0]),
    .addr  (level2_bank0_address),
    .wdata (staging),
    .rdata (level2_bank0_node)
  );

  sram_64x256 u_level2_bank1 (
    .clk   (clk),
    .ce    (level2_read[1] || level2_write[1]),
    .we    (level2_write[1]),
    .addr  (level2_bank1_address),
    .wdata (staging),
    .rdata (level2_bank1_node)
  );

  logic [6:0] class_address;

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      class_address <= {level2_bank, index0, index1};
    end
  end

  // level 2 compare, both SRAMs, result selected by bank
  logic [2:0] level2_bank0_branch;
  logic [2:0] level2_bank1_branch;
  logic [2:0] index2;

  field_search_branch u_level2_bank0_branch (
    .key    (level2_key),
    .node   (level2_bank0_node[223:0]),
    .branch (level2_bank0_branch)
  );

  field_search_branch u_level2_bank1_branch (
    .key    (level2_key),
    .node   (level2_bank1_node[223:0]),
    .branch (level2_bank1_branch)
  );

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      index2 <= level2_bank ? level2_bank1_branch : level2_bank0_branch;
    end
  end

  // class word address
  logic [6:0]  class_sram_address;
  logic [63:0] class_word;

  assign class_sram_address = valid[6] ? class_address : {table_bank, table_index};

  sram_128x64 u_class (
    .clk   (clk),
    .ce    (valid[6] || class_write),
    .we    (class_write),
    .addr  (class_sram_address),
    .wdata (staging[63:0]),
    .rdata (class_word)
  );

  // class select, output register
  always_ff @(posedge clk) begin
    if (valid[7]) begin
      class_data <= class_word[8*index2 +: 8];
    end
  end

endmodule
