module field_search_root (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic        write_bank,
  input  logic [2:0]  write_index,
  input  logic [31:0] write_data,
  input  logic [31:0] key,
  input  logic        bank,
  output logic [2:0]  branch
);

  logic [1:0][223:0] bank_node;
  logic [1:0][2:0]   bank_branch;

  for (genvar table_bank = 0; table_bank < 2; table_bank++) begin : bank_words
    for (genvar word = 0; word < 7; word++) begin : boundary_word
      logic        enable;
      logic        gated_clk;
      logic [31:0] boundary;

      assign enable = write && write_bank == 1'(table_bank) && write_index == 3'(word);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        boundary <= write_data;
      end

      assign bank_node[table_bank][32*word +: 32] = boundary;
    end

    field_search_branch u_branch (
      .key    (key),
      .node   (bank_node[table_bank]),
      .branch (bank_branch[table_bank])
    );
  end

  // Both banks are compared and the 3-bit result selected, which keeps
  // the bank select off the 224-bit node.
  assign branch = bank_branch[bank];

endmodule
