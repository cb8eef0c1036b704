module droop_temp_sensor (
  input  logic       clk,
  input  logic       en,
  input  logic [1:0] ch_sel,
  output logic [9:0] code,
  output logic       valid
);

  logic busy = 1'b0;
  logic [1:0] step = '0;
  logic [1:0] channel = '0;

  initial begin
    code = '0;
    valid = 1'b0;
  end

  // A conversion starts on an edge with en high while idle and ends on the
  // fourth edge after it, which drives valid for one cycle. en low stops
  // a conversion.
  always @(posedge clk) begin
    valid <= 1'b0;
    if (!en) begin
      busy <= 1'b0;
    end else if (!busy) begin
      busy <= 1'b1;
      step <= '0;
      channel <= ch_sel;
    end else if (step == 2'd3) begin
      busy <= 1'b0;
      valid <= 1'b1;
      code <= sensor_stimulus_pkg::code[channel];
    end else begin
      step <= step + 2'd1;
    end
  end

endmodule
