module acl_classifier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         hdr_valid,
  input  logic [119:0] hdr_data,
  output logic         res_valid,
  output logic [36:0]  res_data,
  output logic         mres_valid,
  output logic [19:0]  mres_data,
  output logic [1:0]   alarm,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  logic [14:0] pipeline;
  logic [3:0] divider = '0;
  logic [9:0] code;
  logic sensor_valid;

  // results 15 cycles after their headers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipeline <= '0;
    end else begin
      pipeline <= {pipeline[13:0], hdr_valid};
    end
  end

  assign res_valid = pipeline[14];
  assign res_data = '0;
  assign mres_valid = 1'b0;
  assign mres_data = '0;
  assign scan_out = '0;

  // The alarm is reset only on the one edge in sixteen of the sensor
  // clock, so a reset shorter than that can leave it unknown (the fault of
  // finding R7 in miniature).
  always_ff @(posedge clk) begin
    divider <= divider + 4'd1;
  end

  droop_temp_sensor u_sensor (
    .clk    (clk),
    .en     (1'b1),
    .ch_sel (2'd0),
    .code   (code),
    .valid  (sensor_valid)
  );

  always_ff @(posedge clk) begin
    if (divider == 4'hf) begin
      if (!rst_n) begin
        alarm <= '0;
      end else begin
        alarm <= {alarm[1], alarm[0] | (sensor_valid & (code < 10'd200))};
      end
    end
  end

  // an AXI slave that answers every access with OKAY
  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= (s_axi_bvalid & ~s_axi_bready) | (s_axi_awvalid & s_axi_wvalid & ~s_axi_bvalid);
      s_axi_rvalid <= (s_axi_rvalid & ~s_axi_rready) | (s_axi_arvalid & ~s_axi_rvalid);
    end
  end

  assign s_axi_awready = s_axi_wvalid & ~s_axi_bvalid;
  assign s_axi_wready = s_axi_awvalid & ~s_axi_bvalid;
  assign s_axi_arready = ~s_axi_rvalid;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;
  assign s_axi_rdata = '0;

endmodule
