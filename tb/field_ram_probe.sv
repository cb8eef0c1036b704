module field_ram_probe #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 64,
  parameter int ADDRESS_BITS = 6
) (
  input logic                    clk,
  input logic                    ce_in,
  input logic                    we_in,
  input logic [ADDRESS_BITS-1:0] addr_in,
  input logic [WIDTH-1:0]        wd_in,
  input logic [WIDTH-1:0]        memory [0:DEPTH-1]
);

  int memory_index = -1;

  initial begin
    memory_index = field_search_pkg::memory_of_path($sformatf("%m"));
    if (memory_index >= 0)
      field_search_pkg::probes_found[memory_index]++;
  end

  // pins as they stand at the rising edge
  always @(posedge clk) begin
    if (memory_index >= 0) begin
      if (ce_in !== 1'b0 || we_in !== 1'b0)
        field_search_pkg::pin_events.push_back('{memory_index, ce_in, we_in, 7'(addr_in), 256'(wd_in)});
      if (field_search_pkg::snapshot_request)
        for (int address = 0; address < DEPTH; address++)
          field_search_pkg::snapshot[memory_index][address] = 256'(memory[address]);
    end
  end

endmodule
