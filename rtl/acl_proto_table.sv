module acl_proto_table (
  input  logic       clk,
  input  logic       write_valid,
  input  logic       write_bank,
  input  logic [7:0] write_index,
  input  logic [2:0] write_class,
  input  logic       read_bank,
  input  logic [7:0] read_protocol,
  output logic [2:0] read_class
);

  logic [2:0] classes [512];
  logic [2:0] row [16];
  logic [3:0] column;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      classes[{write_bank, write_index}] <= write_class;
    end
  end

  // The read takes two cycles, first the row of {bank, protocol[7:4]} and
  // then the entry. A 512-way select does not fit in the cycle after the
  // header register, whose select lines fan out to every entry.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      row[entry] <= classes[{read_bank, read_protocol[7:4], 4'(entry)}];
    end
    column <= read_protocol[3:0];
  end

  always_ff @(posedge clk) begin
    read_class <= row[column];
  end

endmodule
