`timescale 1ps/1ps
module four_state_tb;

  localparam int HALF_PERIOD_PS = 420;
  localparam int LONG_RESET_CYCLES = 40;
  localparam int SHORT_RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 500;
  localparam int AXI_TIMEOUT = 200;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_SENSOR_CODE0 = 16'h0070;
  localparam logic [15:0] ADDR_DROOP_THRESHOLD = 16'h0080;
  localparam logic [9:0] DROOP_CODE = 10'd100;
  localparam logic [9:0] DROOP_THRESHOLD = 10'd200;

  logic         clk = 1'b0;
  logic         s_axi_aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 'x;
  wire  [7:0]   scan_out;
  logic         hdr_valid = 1'b0;
  logic [119:0] hdr_data = 'x;
  wire          res_valid;
  wire  [36:0]  res_data;
  wire          mres_valid;
  wire  [19:0]  mres_data;
  wire  [1:0]   alarm;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [15:0]  s_axi_awaddr = 'x;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = 'x;
  logic [3:0]   s_axi_wstrb = 'x;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [15:0]  s_axi_araddr = 'x;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  acl_classifier dut (.*);

  // s_axi_aclk rises with every other rising edge of clk
  initial begin
    forever begin
      #HALF_PERIOD_PS clk = 1'b1;
      s_axi_aclk = 1'b1;
      #HALF_PERIOD_PS clk = 1'b0;
      #HALF_PERIOD_PS clk = 1'b1;
      #HALF_PERIOD_PS clk = 1'b0;
      s_axi_aclk = 1'b0;
    end
  end

  // unknown samples of each control output, counted once the resets have acted
  bit core_checked = 1'b0;
  bit axi_checked = 1'b0;
  int samples = 0;
  int unknown_count [string];
  time first_unknown [string];
  int results = 0;
  int alarm_cycles = 0;
  int write_responses = 0;
  int read_responses = 0;

  function automatic void sample(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $time;
      end
      unknown_count[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      samples++;
      sample("res_valid", res_valid);
      sample("mres_valid", mres_valid);
      sample("alarm", alarm);
      sample("scan_out", scan_out);
      results += (res_valid === 1'b1);
      alarm_cycles += (alarm[0] === 1'b1);
    end
    if (axi_checked) begin
      sample("s_axi_awready", s_axi_awready);
      sample("s_axi_wready", s_axi_wready);
      sample("s_axi_bvalid", s_axi_bvalid);
      sample("s_axi_arready", s_axi_arready);
      sample("s_axi_rvalid", s_axi_rvalid);
    end
  end

  // stimulus changes on the falling edge of clk
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic axi_edge();
    @(posedge s_axi_aclk);
    @(negedge clk);
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    int waited = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge s_axi_aclk);
      address_done |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_done |= s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge clk);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
      if (++waited > AXI_TIMEOUT)
        $fatal(1, "write to %h: no handshake in %0d AXI cycles", address, AXI_TIMEOUT);
    end
    do begin
      @(posedge s_axi_aclk);
      if (++waited > AXI_TIMEOUT)
        $fatal(1, "write to %h: no response in %0d AXI cycles", address, AXI_TIMEOUT);
    end while (s_axi_bvalid !== 1'b1);
    write_responses++;
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address);
    int waited = 0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    do begin
      @(posedge s_axi_aclk);
      if (++waited > AXI_TIMEOUT)
        $fatal(1, "read of %h: no handshake in %0d AXI cycles", address, AXI_TIMEOUT);
    end while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    do begin
      @(posedge s_axi_aclk);
      if (++waited > AXI_TIMEOUT)
        $fatal(1, "read of %h: no response in %0d AXI cycles", address, AXI_TIMEOUT);
    end while (s_axi_rvalid !== 1'b1);
    read_responses++;
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic headers(int count);
    for (int index = 0; index < count; index++) begin
      hdr_valid = 1'b1;
      hdr_data = {32'h0a00_0001 + index, 32'hc0a8_0101, 16'd1024 + 16'(index), 16'd80, 8'd6, 16'(index)};
      core_cycles(1);
      hdr_valid = 1'b0;
      hdr_data = 'x;
      core_cycles(1);
    end
  endtask

  // After each release: a threshold that the channel 0 code lies under,
  // register reads, and headers with the AXI accesses running beside them.
  task automatic traffic();
    fork
      begin
        axi_write(ADDR_DROOP_THRESHOLD, 32'(DROOP_THRESHOLD));
        axi_read(ADDR_ID);
        axi_read(ADDR_STATUS);
        axi_read(ADDR_SENSOR_CODE0);
      end
      headers(40);
    join
  endtask

  task automatic release_resets();
    axi_edge();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    fork
      begin
        core_cycles(SETTLE_CYCLES);
        core_checked = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) axi_edge();
        axi_checked = 1'b1;
      end
    join_none
  endtask

  initial begin
    string scenario;
    sensor_stimulus_pkg::code[0] = DROOP_CODE;
    sensor_stimulus_pkg::code[1] = 10'd300;
    sensor_stimulus_pkg::code[2] = 10'd500;
    sensor_stimulus_pkg::code[3] = 10'd700;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "long";

    // A long reset followed by a short core reset in mid-traffic, or from
    // power-up a short reset of both domains alone.
    if (scenario == "long") begin
      core_cycles(LONG_RESET_CYCLES);
      release_resets();
      traffic();
      core_cycles(100);
      rst_n = 1'b0;
      fork
        headers(SHORT_RESET_CYCLES / 2);
      join_none
      core_cycles(SHORT_RESET_CYCLES);
      rst_n = 1'b1;
      core_cycles(SETTLE_CYCLES);
    end else if (scenario == "short") begin
      core_cycles(SHORT_RESET_CYCLES);
      release_resets();
    end else begin
      $fatal(1, "unknown scenario %s", scenario);
    end
    results = 0;
    alarm_cycles = 0;
    traffic();
    core_cycles(RUN_CYCLES);

    $display("FOUR-STATE %s: %0d core cycles checked; after the last reset %0d results, alarm[0] high in %0d cycles; %0d write and %0d read responses",
             scenario, samples, results, alarm_cycles, write_responses, read_responses);
    foreach (unknown_count[name])
      $display("FOUR-STATE %s unknown in %0d samples, first at %0t ps", name, unknown_count[name], first_unknown[name]);
    if (unknown_count.size() != 0)
      $error("FOUR-STATE FAIL %s: %0d control outputs unknown after reset", scenario, unknown_count.size());
    else if (results == 0 || alarm_cycles == 0)
      $error("FOUR-STATE FAIL %s: no result or no droop alarm after the last reset, so the run shows too little", scenario);
    else
      $display("FOUR-STATE PASS %s", scenario);
    $finish;
  end

endmodule
