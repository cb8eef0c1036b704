module fallback_engine_match (
  input  logic [103:0] tuple,
  input  logic [127:0] address_word,
  input  logic [127:0] port_word,
  input  logic         rule_valid,
  input  logic [7:0]   protocol_mask,
  input  logic [7:0]   protocol_value,
  output logic         match
);

  logic [31:0] source_address;
  logic [31:0] destination_address;
  logic [31:0] source_port;
  logic [31:0] destination_port;
  logic [7:0]  protocol;
  logic        source_address_ok;
  logic        destination_address_ok;
  logic        source_port_ok;
  logic        destination_port_ok;
  logic        protocol_ok;

  assign source_address = tuple[103:72];
  assign destination_address = tuple[71:40];
  assign source_port = {16'd0, tuple[39:24]};
  assign destination_port = {16'd0, tuple[23:8]};
  assign protocol = tuple[7:0];

  // words hold {high, low} per field, source field in the lower half
  assign source_address_ok = (source_address >= address_word[31:0]) & (source_address <= address_word[63:32]);
  assign destination_address_ok = (destination_address >= address_word[95:64]) & (destination_address <= address_word[127:96]);
  assign source_port_ok = (source_port >= port_word[31:0]) & (source_port <= port_word[63:32]);
  assign destination_port_ok = (destination_port >= port_word[95:64]) & (destination_port <= port_word[127:96]);
  assign protocol_ok = ((protocol ^ protocol_value) & protocol_mask) == 8'd0;

  assign match = rule_valid & source_address_ok & destination_address_ok & source_port_ok & destination_port_ok & protocol_ok;

endmodule
