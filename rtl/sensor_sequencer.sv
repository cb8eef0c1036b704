module sensor_sequencer (
  input  logic            sensor_clk,
  input  logic            sensor_reset,
  output logic            sensor_en,
  output logic [1:0]      sensor_ch_sel,
  input  logic [9:0]      sensor_code,
  input  logic            sensor_valid,
  output logic [3:0][9:0] stored_code,
  output logic [3:0]      stored_seen
);

  // The sensor samples ch_sel on the first edge with en high and then
  // every fifth edge, and drives valid on the fourth edge of each
  // conversion. ch_sel moves on that fourth edge, so it is stable for the
  // whole conversion and ready for the next sample.
  localparam logic [2:0] LAST_STEP = 3'd4;

  logic [2:0] step;
  logic [1:0] result_channel;

  always_ff @(posedge sensor_clk) begin
    if (sensor_reset) begin
      sensor_en <= 1'b0;
      sensor_ch_sel <= '0;
      step <= '0;
    end else if (!sensor_en) begin
      sensor_en <= 1'b1;
    end else if (step == LAST_STEP) begin
      sensor_ch_sel <= sensor_ch_sel + 2'd1;
      step <= '0;
    end else begin
      step <= step + 3'd1;
    end
  end

  // a code arrives one edge after ch_sel has moved on
  assign result_channel = sensor_ch_sel - 2'd1;

  always_ff @(posedge sensor_clk) begin
    if (sensor_reset) begin
      stored_code <= '0;
      stored_seen <= '0;
    end else if (sensor_valid) begin
      stored_code[result_channel] <= sensor_code;
      stored_seen[result_channel] <= 1'b1;
    end
  end

endmodule
