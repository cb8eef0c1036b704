module sensor_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  output logic       sensor_clk,
  output logic       sensor_en,
  output logic [1:0] sensor_ch_sel,
  input  logic [9:0] sensor_code,
  input  logic       sensor_valid,
  output logic [9:0] sensor_code0,
  output logic [9:0] sensor_code1,
  output logic [9:0] sensor_code2,
  output logic [9:0] sensor_code3,
  output logic [3:0] sensor_seen,
  input  logic [9:0] droop_threshold,
  input  logic [9:0] temp_threshold,
  output logic [1:0] alarm
);

  logic reset_n;
  logic [3:0] divider;
  logic clock_enable;
  logic sensor_reset;
  logic sensor_reset_edge;
  logic [3:0][9:0] stored_code;
  logic [3:0] stored_seen;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // clock divider
  // The divider is held at zero only while the core is in reset and runs
  // through the stretched sensor reset, which needs sensor_clk edges.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      divider <= '0;
      clock_enable <= 1'b0;
    end else begin
      divider <= divider + 4'd1;
      clock_enable <= (divider == 4'hf);
    end
  end

  clock_gate u_sensor_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (sensor_clk)
  );

  // Sensor reset, held until two sensor_clk edges have sampled it. The
  // first clears sensor_en, the second lets the sensor see it low.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sensor_reset <= 1'b1;
      sensor_reset_edge <= 1'b0;
    end else if (sensor_reset && clock_enable) begin
      sensor_reset_edge <= 1'b1;
      if (sensor_reset_edge) begin
        sensor_reset <= 1'b0;
      end
    end
  end

  sensor_sequencer u_sequencer (
    .sensor_clk    (sensor_clk),
    .sensor_reset  (sensor_reset),
    .sensor_en     (sensor_en),
    .sensor_ch_sel (sensor_ch_sel),
    .sensor_code   (sensor_code),
    .sensor_valid  (sensor_valid),
    .stored_code   (stored_code),
    .stored_seen   (stored_seen)
  );

  // core copies of the codes, cleared until the sensor domain has been reset
  always_ff @(posedge clk) begin
    if (!reset_n || sensor_reset) begin
      sensor_code0 <= '0;
      sensor_code1 <= '0;
      sensor_code2 <= '0;
      sensor_code3 <= '0;
      sensor_seen <= '0;
    end else begin
      sensor_code0 <= stored_code[0];
      sensor_code1 <= stored_code[1];
      sensor_code2 <= stored_code[2];
      sensor_code3 <= stored_code[3];
      sensor_seen <= stored_seen;
    end
  end

  // Alarms take the port reset, so they fall in the cycle after rst_n
  // does, and stay low while the copies above are being cleared.
  always_ff @(posedge clk) begin
    if (!rst_n || !reset_n) begin
      alarm <= '0;
    end else begin
      alarm[0] <= sensor_seen[0] & (sensor_code0 < droop_threshold);
      alarm[1] <= sensor_seen[1] & (sensor_code1 > temp_threshold);
    end
  end

endmodule
