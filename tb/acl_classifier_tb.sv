module acl_classifier_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import acl_ref_pkg::*;
  import acl_gen_pkg::*;
  import acl_model_pkg::*;

  localparam int ERROR_STOP = 12;
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_SLVERR = 1;
  localparam int EXPECT_EITHER = 2;
  localparam int EXPECT_AUTO = 3;
  // after a core reset, the first code of channel k reaches the core in cycle n+147+80k
  localparam int FIRST_CODE_CYCLE = 147;
  localparam int CODE_SPACING = 80;

  logic clk = 0;
  logic s_axi_aclk = 0;
  logic rst_n = 0;
  logic s_axi_aresetn = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  logic hdr_valid = 0;
  logic [119:0] hdr_data = 0;
  wire res_valid;
  wire [36:0] res_data;
  wire mres_valid;
  wire [19:0] mres_data;
  wire [1:0] alarm;
  wire s_axi_awvalid;
  wire s_axi_awready;
  wire [15:0] s_axi_awaddr;
  wire s_axi_wvalid;
  wire s_axi_wready;
  wire [31:0] s_axi_wdata;
  wire [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  wire s_axi_bready;
  wire [1:0] s_axi_bresp;
  wire s_axi_arvalid;
  wire s_axi_arready;
  wire [15:0] s_axi_araddr;
  wire s_axi_rvalid;
  wire s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  longint cycle = 0;

  acl_classifier dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .mres_valid    (mres_valid),
    .mres_data     (mres_data),
    .alarm         (alarm),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  acl_axi_master u_axi (
    .clk     (clk),
    .aclk    (s_axi_aclk),
    .aresetn (s_axi_aresetn),
    .cycle   (cycle),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .awaddr  (s_axi_awaddr),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .bresp   (s_axi_bresp),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .araddr  (s_axi_araddr),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp)
  );

  // clocks: s_axi_aclk rises with every other rising edge of clk
  real period_ns = 0.84;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.84;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      s_axi_aclk = !s_axi_aclk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // inputs change on the falling edge of clk, so every rising edge samples settled values
  logic rst_request = 0;
  logic aresetn_request = 0;
  bit next_valid = 0;
  header_t next_header = '0;

  always @(negedge clk) begin
    rst_n = rst_request;
    s_axi_aresetn = aresetn_request;
    hdr_valid = next_valid;
    if (next_valid)
      hdr_data = next_header;
    next_valid = 0;
  end

  acl_tables tables;
  acl_scoreboard board;
  acl_random random;
  string test_name = "";
  int seed = 1;
  longint watchdog_cycles = 200000;
  bit finishing = 0;

  // monitor state
  typedef struct {
    int seq;
    longint accepted;
    logic [15:0] handle;
    bit late_reported;
  } flight_t;

  flight_t flight[$];
  bit accepted_last = 0;
  bit in_core_reset = 0;
  // outputs are judged from the cycle after rst_n is first low
  bit judging = 0;
  longint reset_started = -1;
  longint reset_released = -1;
  int overrun_expected = 0;
  int max_latency = 0;
  longint results_seen = 0;
  int core_requests = 0;
  logic [15:0] next_handle = 0;
  logic [15:0] file_expectation[logic [15:0]];
  bit measuring = 0;
  logic [15:0] measure_first_handle = 0;
  logic [15:0] measure_last_handle = 0;
  int measure_count = 0;
  realtime measure_first_time = 0;
  realtime measure_last_time = 0;
  logic [1:0] alarm_expected = 2'b00;
  longint alarm_check_from = 1;
  longint alarm_zero_until[2] = '{-1, -1};

  // per-cycle checks, on the values that the rising edge samples
  always @(posedge clk) begin
    result_t result;
    bit accept_now;
    if (!finishing) begin
      if (judging) begin
        if ($isunknown({res_valid, mres_valid}))
          fail($sformatf("cycle %0d: unknown res_valid or mres_valid", cycle));
        if ($isunknown(alarm))
          fail($sformatf("cycle %0d: unknown alarm", cycle));
        if (res_valid === 1'b1 && mres_valid === 1'b1)
          fail($sformatf("cycle %0d: result and resolution in the same cycle", cycle));
      end

      if (judging && res_valid === 1'b1) begin
        result = res_data;
        results_seen++;
        if ($isunknown(res_data))
          fail($sformatf("cycle %0d: unknown res_data %h", cycle, res_data));
        if (flight.size() == 0) begin
          fail($sformatf("cycle %0d: result with no header in flight (%s)", cycle,
                         result_text(result)));
        end else begin
          flight_t head;
          int latency;
          head = flight.pop_front();
          latency = int'(cycle - head.accepted);
          if (latency > max_latency)
            max_latency = latency;
          if (latency != RESULT_LATENCY)
            fail($sformatf("cycle %0d: result of the header from cycle %0d after %0d cycles, not %0d",
                           cycle, head.accepted, latency, RESULT_LATENCY));
          if (latency > LATENCY_BOUND)
            fail($sformatf("cycle %0d: latency %0d exceeds the bound of %0d cycles", cycle, latency,
                           LATENCY_BOUND));
          if (result.handle !== head.handle)
            fail($sformatf("cycle %0d: result handle %04h, expected %04h (results out of order?)",
                           cycle, result.handle, head.handle));
          board.observe_result(cycle, head.seq, result);
          if (measuring && head.handle == measure_first_handle) begin
            measure_count = 0;
            measure_first_time = $realtime;
          end
          if (measuring) begin
            measure_count++;
            measure_last_time = $realtime;
            if (head.handle == measure_last_handle)
              measuring = 0;
          end
        end
      end

      if (judging && mres_valid === 1'b1) begin
        if ($isunknown(mres_data))
          fail($sformatf("cycle %0d: unknown mres_data %h", cycle, mres_data));
        board.observe_resolution(cycle, mres_data);
      end

      while (flight.size() > 0 && cycle >= flight[0].accepted + RESULT_LATENCY) begin
        if (!flight[0].late_reported) begin
          fail($sformatf("cycle %0d: no result for header %0d (handle %04h) from cycle %0d",
                         cycle, flight[0].seq, flight[0].handle, flight[0].accepted));
          flight[0].late_reported = 1;
        end
        if (cycle >= flight[0].accepted + LATENCY_BOUND) begin
          fail($sformatf("cycle %0d: header %0d lost, no result within %0d cycles", cycle,
                         flight[0].seq, LATENCY_BOUND));
          void'(flight.pop_front());
        end else begin
          break;
        end
      end

      if (rst_n !== 1'b1) begin
        if (!in_core_reset) begin
          // results due in this cycle still leave; later ones are lost
          while (flight.size() > 0 && flight[$].accepted + RESULT_LATENCY > cycle)
            void'(flight.pop_back());
          board.observe_core_reset(cycle);
          reset_started = cycle;
          overrun_expected = 0;
          core_requests = 0;
        end
        judging = 1;
        in_core_reset = 1;
        alarm_zero_until = '{cycle + FIRST_CODE_CYCLE, cycle + FIRST_CODE_CYCLE + CODE_SPACING};
        accepted_last = 0;
      end else begin
        if (in_core_reset) begin
          reset_released = cycle;
          alarm_zero_until = '{cycle + FIRST_CODE_CYCLE - 1,
                               cycle + FIRST_CODE_CYCLE + CODE_SPACING - 1};
        end
        in_core_reset = 0;
        accept_now = hdr_valid === 1'b1 && !accepted_last;
        if (accept_now) begin
          header_t header;
          int seq;
          bit expected;
          header = hdr_data;
          expected = file_expectation.exists(header.handle);
          seq = board.accept(cycle, header, expected,
                             expected ? file_expectation[header.handle][15:8] : 8'h0,
                             expected ? file_expectation[header.handle][7:0] : 8'h0);
          flight.push_back('{seq, cycle, header.handle, 1'b0});
        end else if (hdr_valid === 1'b1) begin
          overrun_expected++;
        end
        accepted_last = accept_now;
      end

      if (judging && cycle > reset_started) begin
        for (int k = 0; k < 2; k++) begin
          if (cycle <= alarm_zero_until[k] && alarm[k] !== 1'b0)
            fail($sformatf("cycle %0d: alarm[%0d] high before its channel has a code since the core reset",
                           cycle, k));
          else if (alarm_check_from >= 0 && cycle >= alarm_check_from
                   && cycle > alarm_zero_until[k] && alarm[k] !== alarm_expected[k])
            fail($sformatf("cycle %0d: alarm[%0d] %b, expected %b", cycle, k, alarm[k],
                           alarm_expected[k]));
        end
      end

      board.process(cycle);

      if (error_count >= ERROR_STOP)
        finish_run();
      if (cycle >= watchdog_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", cycle));
        finish_run();
      end
    end
    cycle <= cycle + 1;
  end

  // bench actions

  task automatic finish_run();
    finishing = 1;
    board.report();
    $display("run %s: %0d cycles, %0d results, %0d headers, largest latency %0d", test_name, cycle,
             results_seen, board.records.size(), max_latency);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // the header is valid in the current cycle
  task automatic send(header_t header);
    next_header = header;
    next_valid = 1;
    @(posedge clk);
  endtask

  function automatic header_t with_handle(header_t header);
    header.handle = next_handle;
    next_handle++;
    return header;
  endfunction

  // headers from the plan's flows, some repeated soon, some new; gaps in cycles
  task automatic stream(acl_plan plan, int count, int gap_low, int gap_high, int fresh_percent);
    header_t recent[$];
    for (int i = 0; i < count; i++) begin
      header_t header;
      if (plan.flows.size() == 0 || random.chance(fresh_percent))
        header = plan.random_header();
      else if (recent.size() > 0 && random.chance(50))
        header = recent[random.below(recent.size())];
      else
        header = plan.flows[random.below(plan.flows.size())];
      recent.push_back(header);
      if (recent.size() > 12)
        void'(recent.pop_front());
      send(with_handle(header));
      idle(random.range(gap_low, gap_high) - 1);
    end
  endtask

  task automatic send_list(header_t headers[$], int gap);
    foreach (headers[i]) begin
      send(with_handle(headers[i]));
      idle(gap - 1);
    end
  endtask

  task automatic wait_results();
    while (flight.size() > 0)
      @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_board();
    while (board.windows.size() > 0 || board.observations.size() > 0)
      @(posedge clk);
  endtask

  task automatic drain(int limit = 20000);
    int waited;
    wait_results();
    waited = 0;
    while (!board.settled()) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("cycle %0d: %0d misses still unresolved after %0d cycles", cycle,
                       board.busy_entries(), limit));
        break;
      end
    end
    idle(FREE_BOUND + 4);
    wait_board();
    board.catch_up();
  endtask

  function automatic bit core_address(logic [15:0] address);
    return address inside {ADDR_STATUS, ADDR_COMMIT, ADDR_OVERRUN, ADDR_FIELD_CMD,
                           ADDR_PROTO_CMD, ADDR_RULE_CMD, ADDR_DROOP_THRESHOLD,
                           ADDR_TEMP_THRESHOLD}
           || (address >= ADDR_SENSOR_CODE && address <= ADDR_SENSOR_CODE + 12
               && address[1:0] == 2'b00);
  endfunction

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response,
                           output bit responded);
    longint handshake;
    longint completed;
    bit tracked;
    int window;
    tracked = strobe == 4'hF && (address == ADDR_COMMIT || address == ADDR_RULE_CMD);
    if (tracked)
      window = board.open_window(address == ADDR_COMMIT ? EVENT_COMMIT : EVENT_RULE_REQUEST, cycle);
    if (core_address(address))
      core_requests++;
    u_axi.write(address, data, strobe, response, responded, handshake, completed);
    if (tracked) begin
      if (!responded)
        board.close_window(window, WINDOW_UNKNOWN, handshake, cycle + 12);
      else
        board.close_window(window, response === RESP_OKAY ? WINDOW_EXECUTED : WINDOW_REFUSED,
                           handshake, completed);
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit responded,
                          output longint handshake, output longint completed);
    if (core_address(address))
      core_requests++;
    u_axi.read(address, data, response, responded, handshake, completed);
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                              logic [1:0] expected);
    logic [1:0] response;
    bit responded;
    axi_write(address, data, strobe, response, responded);
    if (!responded || response !== expected)
      fail($sformatf("cycle %0d: write of %08h to %04h (strobe %b): response %0b, expected %0b",
                     cycle, data, address, strobe, responded ? response : 2'bxx, expected));
  endtask

  task automatic read_expect(logic [15:0] address, logic [1:0] expected, logic [31:0] value,
                             logic [31:0] mask = '1);
    logic [31:0] data;
    logic [1:0] response;
    bit responded;
    longint handshake;
    longint completed;
    axi_read(address, data, response, responded, handshake, completed);
    if (!responded || response !== expected)
      fail($sformatf("cycle %0d: read of %04h: response %0b, expected %0b", cycle, address,
                     responded ? response : 2'bxx, expected));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("cycle %0d: read of %04h: %08h, expected %08h (mask %08h)", cycle, address,
                     data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status, output longint handshake,
                             output longint completed);
    logic [1:0] response;
    bit responded;
    axi_read(ADDR_STATUS, status, response, responded, handshake, completed);
    if (!responded || response !== RESP_OKAY)
      fail($sformatf("cycle %0d: STATUS read refused", cycle));
    else
      board.check_status_control(status, completed);
  endtask

  // with no header in flight: every field of STATUS against the model
  task automatic check_status_quiet();
    logic [31:0] status;
    longint handshake;
    longint completed;
    wait_results();
    read_status(status, handshake, completed);
    idle(8);
    wait_board();
    board.check_status(status, handshake, completed);
  endtask

  task automatic wait_rule_idle();
    logic [31:0] status;
    longint handshake;
    longint completed;
    for (int polls = 0; polls < 2000; polls++) begin
      read_status(status, handshake, completed);
      if (status[STATUS_RULE_BUSY] === 1'b0) begin
        board.rule_write_outstanding = 0;
        return;
      end
    end
    fail($sformatf("cycle %0d: STATUS.rule_busy never fell", cycle));
  endtask

  task automatic wait_commit_idle();
    logic [31:0] status;
    longint handshake;
    longint completed;
    for (int polls = 0; polls < 2000; polls++) begin
      read_status(status, handshake, completed);
      if (status[STATUS_COMMIT_BUSY] === 1'b0)
        return;
    end
    fail($sformatf("cycle %0d: STATUS.commit_busy never fell", cycle));
  endtask

  function automatic void apply_write(logic [15:0] address, logic [31:0] data);
    if (address == ADDR_FIELD_DATA) begin
      tables.field_data = data;
    end else if (address == ADDR_FIELD_CMD || address == ADDR_PROTO_CMD) begin
      if (!board.bank_known)
        board.bench_error("table write while the active bank is not known");
      if (address == ADDR_FIELD_CMD)
        tables.field_command(!board.bank_now, data);
      else
        tables.protocol_command(!board.bank_now, data);
    end else if (address == ADDR_RULE_CMD) begin
      tables.rule_command(data);
    end else if (address >= ADDR_RULE_DATA && address < ADDR_RULE_DATA + 36) begin
      tables.rule_data[(address - ADDR_RULE_DATA) / 4] = data;
    end
  endfunction

  // software's write: every one of these must be taken
  task automatic sw_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    bit responded;
    if (address == ADDR_RULE_CMD && board.rule_write_outstanding)
      wait_rule_idle();
    axi_write(address, data, 4'hF, response, responded);
    if (!responded || response !== RESP_OKAY) begin
      fail($sformatf("cycle %0d: write of %08h to %04h refused", cycle, data, address));
      return;
    end
    apply_write(address, data);
    if (address == ADDR_RULE_CMD)
      wait_rule_idle();
  endtask

  task automatic commit(int expected = EXPECT_AUTO);
    logic [1:0] response;
    bit responded;
    if (expected == EXPECT_AUTO)
      expected = board.commit_may_be_refused(cycle) ? EXPECT_EITHER : EXPECT_OKAY;
    for (int tries = 0; tries < 30; tries++) begin
      axi_write(ADDR_COMMIT, random.word(), 4'hF, response, responded);
      if (!responded) begin
        fail($sformatf("cycle %0d: no response to COMMIT", cycle));
        return;
      end
      if (expected == EXPECT_OKAY && response !== RESP_OKAY)
        fail($sformatf("cycle %0d: COMMIT refused with nothing pending", cycle));
      if (expected == EXPECT_SLVERR && response !== RESP_SLVERR)
        fail($sformatf("cycle %0d: COMMIT taken while an older miss is pending", cycle));
      if (response === RESP_OKAY || expected != EXPECT_EITHER)
        return;
      wait_commit_idle();
    end
    fail($sformatf("cycle %0d: COMMIT refused 30 times", cycle));
  endtask

  task automatic write_list(write_t writes[$]);
    foreach (writes[i])
      sw_write(writes[i].address, writes[i].data);
  endtask

  task automatic load_rules(acl_plan plan);
    write_t writes[$];
    plan.rule_writes(tables, writes);
    write_list(writes);
  endtask

  task automatic load_tables(acl_plan plan);
    write_t writes[$];
    plan.table_writes(tables, writes);
    write_list(writes);
  endtask

  task automatic load_plan(acl_plan plan, int expected = EXPECT_AUTO);
    load_rules(plan);
    load_tables(plan);
    commit(expected);
  endtask

  function automatic acl_plan make_plan(acl_plan universe, int address_values, int port_values,
                                        int protocol_count, int rules_last, int valid_percent,
                                        int split_percent, int flow_count);
    acl_plan plan;
    plan = new(random);
    if (universe == null) begin
      plan.make_universe(address_values, port_values, protocol_count);
      plan.make_flows(flow_count);
    end else begin
      plan.copy_universe(universe);
    end
    plan.random_rules(rules_last, valid_percent);
    if (rules_last < CATCH_ALL)
      plan.point_rules(rules_last / 2);
    plan.assign_classes(split_percent);
    plan.assign_leaves();
    return plan;
  endfunction

  // a plan on the same values with the same rules as the last one loaded, and new classes
  function automatic acl_plan same_rules(acl_plan base, int split_percent);
    acl_plan plan;
    plan = new(random);
    plan.copy_universe(base);
    plan.rules = base.rules;
    plan.rule_defined = base.rule_defined;
    plan.scan_limit = base.scan_limit;
    plan.assign_classes(split_percent);
    plan.assign_leaves();
    return plan;
  endfunction

  task automatic start_run(int reset_cycles);
    header_t header;
    rst_request = 0;
    aresetn_request = 0;
    repeat (reset_cycles) @(posedge clk);
    while (s_axi_aclk !== 1'b1)
      @(posedge clk);
    rst_request = 1'b1;
    aresetn_request = 1'b1;
    // a header in the first cycle out of reset, before any table exists
    header = '0;
    header.src_addr = random.word();
    send(with_handle(header));
    for (int i = 0; i < 5; i++) begin
      idle(random.range(1, 3));
      header.dst_addr = random.word();
      header.protocol = random.word()[7:0];
      send(with_handle(header));
    end
    idle(1);
  endtask

  task automatic check_overrun();
    wait_results();
    read_expect(ADDR_OVERRUN, RESP_OKAY, 32'(overrun_expected));
  endtask

  // runs

  task automatic run_workload();
    acl_plan plan;
    real mlps;
    start_run(12);
    plan = make_plan(null, 12, 10, 5, 48, 60, 30, 96);
    load_plan(plan, EXPECT_OKAY);
    stream(plan, 400, 2, 2, 2);
    measure_first_handle = next_handle;
    measure_last_handle = next_handle + 16'd7999;
    measuring = 1;
    stream(plan, 8000, 2, 2, 2);
    drain();
    check_status_quiet();
    if (measure_count < 2) begin
      fail("workload: no stretch of results was measured");
    end else begin
      mlps = real'(measure_count - 1) * 1000.0 / (measure_last_time - measure_first_time);
      $display("FIGURE lookup_mlps %0.1f", mlps);
    end
    $display("FIGURE max_latency_cycles %0d", max_latency);
  endtask

  task automatic run_random();
    acl_plan plan;
    acl_plan next;
    int address_values;
    int port_values;
    start_run(12);
    address_values = random.range(6, 16);
    port_values = random.range(3, 10);
    plan = make_plan(null, address_values, port_values, random.range(2, 8),
                     random.range(8, 60), random.range(30, 90), random.range(0, 100), 64);
    load_plan(plan, EXPECT_OKAY);
    for (int phase = 0; phase < 5; phase++) begin
      next = null;
      fork
        stream(plan, 260, 1, 4, 10);
        begin
          idle(random.range(20, 200));
          case (random.below(4))
            0: begin
              next = make_plan(plan, 0, 0, 0, random.range(8, 60), random.range(30, 90),
                               random.range(0, 100), 0);
              load_rules(next);
              load_tables(next);
              commit();
            end
            1: begin
              next = same_rules(plan, random.range(0, 100));
              load_tables(next);
              commit();
            end
            2: begin
              logic [31:0] status;
              longint handshake;
              longint completed;
              repeat (4) read_status(status, handshake, completed);
              read_expect(ADDR_ID, RESP_OKAY, ID_VALUE);
            end
            default: begin
              next = same_rules(plan, random.range(0, 100));
              load_tables(next);
              commit();
              idle(random.range(0, 8));
              load_tables(plan);
              commit();
              next = null;
            end
          endcase
        end
      join
      if (next != null)
        plan = next;
      if (random.chance(40)) begin
        drain();
        check_status_quiet();
        check_overrun();
      end
    end
    drain();
    check_status_quiet();
    check_overrun();
  endtask

  task automatic run_merge();
    acl_plan plan;
    header_t keys[$];
    header_t twin;
    int twin_index;
    start_run(12);
    // rule 255 ends most scans, so every miss keeps its entry for about 256 cycles
    plan = new(random);
    plan.make_universe(24, 3, 2);
    plan.random_rules(CATCH_ALL, 3);
    plan.assign_classes(100);
    plan.assign_leaves();
    // destination addresses that every rule treats alike share one class
    twin_index = -1;
    for (int j = 1; j < plan.values[1].size(); j++)
      if (plan.field_vector(1, plan.values[1][j]) == plan.field_vector(1, plan.values[1][0])) begin
        plan.classes[1][j] = plan.classes[1][0];
        twin_index = j;
      end
    plan.make_flows(0);
    load_plan(plan, EXPECT_OKAY);
    for (int i = 0; i < 20; i++) begin
      header_t header;
      header = '0;
      header.src_addr = plan.values[0][i];
      header.dst_addr = plan.values[1][0];
      header.src_port = plan.values[2][0][15:0];
      header.dst_port = plan.values[3][0][15:0];
      header.protocol = plan.protocols[0];
      keys.push_back(header);
    end
    // 20 new keys back to back: 16 allocations, then a full table
    send_list(keys, 2);
    // merges onto pending entries, from the same tuple and from another one with the same key
    for (int i = 0; i < 16; i += 3) begin
      twin = keys[i];
      if (twin_index > 0)
        twin.dst_addr = plan.values[1][twin_index];
      send(with_handle(keys[i]));
      idle(1);
      send(with_handle(twin));
      idle(random.range(1, 3));
    end
    wait_results();
    check_status_quiet();
    // the key whose miss the engine scans now, at the full rate, so that every resolution,
    // fill and release happens under traffic on its key
    for (int i = 0; board.busy_entries() > 0 && i < 3000; i++) begin
      int next;
      longint next_order;
      next = 0;
      next_order = -1;
      foreach (board.hypotheses[0].entries[e]) begin
        entry_t entry;
        entry = board.hypotheses[0].entries[e];
        if (entry.state == ENTRY_BUSY && (next_order < 0 || entry.order < next_order)) begin
          next = e;
          next_order = entry.order;
        end
      end
      send(with_handle(keys[next]));
      idle(1);
    end
    drain(12000);
    check_status_quiet();
    send_list(keys, 2);
    drain(4000);
    send_list(keys, 2);
    wait_results();
    check_status_quiet();
    neighbour_keys(plan);
  endtask

  // Classes chosen so that one header's key differs from the base header's key in exactly
  // one bit, for each of the 35 bits. Each is looked up while the base header's miss is
  // pending, and must allocate an entry of its own.
  task automatic neighbour_keys(acl_plan rules_plan);
    acl_plan plan;
    header_t base;
    header_t neighbours[$];
    plan = new(random);
    plan.make_universe(9, 9, 4);
    plan.rules = rules_plan.rules;
    plan.rule_defined = rules_plan.rule_defined;
    plan.scan_limit = rules_plan.scan_limit;
    plan.assign_classes(100);
    for (int f = 0; f < FIELDS; f++) begin
      logic [7:0] number;
      number = random.word()[7:0];
      plan.set_class(f, 0, number);
      for (int b = 0; b < 8; b++)
        plan.set_class(f, b + 1, number ^ 8'(1 << b));
    end
    plan.protocol_classes[0] = random.word()[2:0];
    for (int b = 0; b < 3; b++)
      plan.protocol_classes[b + 1] = plan.protocol_classes[0] ^ 3'(1 << b);
    plan.assign_leaves();
    base = '0;
    base.src_addr = plan.values[0][0];
    base.dst_addr = plan.values[1][0];
    base.src_port = plan.values[2][0][15:0];
    base.dst_port = plan.values[3][0][15:0];
    base.protocol = plan.protocols[0];
    for (int f = 0; f < FIELDS; f++)
      for (int b = 0; b < 8; b++) begin
        header_t header;
        header = base;
        case (f)
          0: header.src_addr = plan.values[0][b + 1];
          1: header.dst_addr = plan.values[1][b + 1];
          2: header.src_port = plan.values[2][b + 1][15:0];
          default: header.dst_port = plan.values[3][b + 1][15:0];
        endcase
        neighbours.push_back(header);
      end
    for (int b = 0; b < 3; b++) begin
      header_t header;
      header = base;
      header.protocol = plan.protocols[b + 1];
      neighbours.push_back(header);
    end
    foreach (neighbours[i])
      if ($countones(plan.key_of(neighbours[i]) ^ plan.key_of(base)) != 1)
        board.bench_error($sformatf("neighbour %0d differs from the base key in more than one bit", i));
    // both banks hold these tables, and a commit before each batch clears the base key
    load_tables(plan);
    commit(EXPECT_AUTO);
    load_tables(plan);
    for (int first = 0; first < neighbours.size(); first += PENDING_ENTRIES - 4) begin
      header_t batch[$];
      drain(8000);
      idle(2 * COMMIT_TRAVEL + 8);
      commit(EXPECT_OKAY);
      batch.push_back(base);
      for (int i = first; i < first + PENDING_ENTRIES - 4 && i < neighbours.size(); i++)
        batch.push_back(neighbours[i]);
      send_list(batch, 2);
    end
    drain(8000);
    check_status_quiet();
  endtask

  // each rule matches one source address, so the flows of the set have distinct rules
  function automatic acl_plan race_plan(logic [7:0] target_set, int pairs);
    acl_plan plan;
    logic [7:0] spread;
    logic [7:0] rest;
    logic [7:0] used[$];
    plan = new(random);
    plan.make_universe(pairs + 4, 1, 1);
    foreach (plan.rule_defined[i])
      plan.rule_defined[i] = 0;
    for (int i = 0; i < pairs; i++) begin
      logic [31:0] bounds[8];
      bounds = '{plan.values[0][i], plan.values[0][i], 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, 0,
                 32'hFFFF_FFFF};
      plan.rules[i] = make_rule(bounds, 1'b1, 8'(8'h10 + i), 8'h00, 8'h00);
      plan.rule_defined[i] = 1;
    end
    plan.rules[pairs] = plan.match_all_rule(8'hEE);
    plan.rule_defined[pairs] = 1;
    plan.rules[CATCH_ALL] = plan.random_rule(1'b1);
    plan.rule_defined[CATCH_ALL] = 1;
    plan.scan_limit = pairs;
    plan.assign_classes(100);
    plan.assign_leaves();
    spread = {plan.protocol_classes[0], plan.protocol_classes[0], plan.protocol_classes[0][2:1]};
    rest = rotl8(plan.classes[2][0], 5) ^ rotl8(plan.classes[3][0], 7) ^ spread;
    for (int i = 0; i < pairs; i++) begin
      logic [7:0] c1;
      do
        c1 = random.word()[7:0];
      while (c1 inside {used});
      used.push_back(c1);
      plan.set_class(1, i, c1);
      plan.set_class(0, i, target_set ^ rotl8(c1, 3) ^ rest);
    end
    plan.flows.delete();
    for (int i = 0; i < pairs + 4; i++) begin
      header_t header;
      header = '0;
      header.src_addr = plan.values[0][i];
      header.dst_addr = plan.values[1][i];
      header.src_port = plan.values[2][0][15:0];
      header.dst_port = plan.values[3][0][15:0];
      header.protocol = plan.protocols[0];
      plan.flows.push_back(header);
      if (i < pairs && cache_set(plan.key_of(header)) != target_set)
        board.bench_error($sformatf("race flow %0d is not in set %0d", i, target_set));
    end
    return plan;
  endfunction

  // one rule for each of 12 destination addresses, and 256 source addresses whose classes
  // are all different, so that each destination gives exactly one key in every set
  function automatic acl_plan sweep_plan();
    acl_plan plan;
    logic [31:0] value;
    plan = new(random);
    plan.make_universe(12, 1, 1);
    plan.values[0].delete();
    while (plan.values[0].size() < SETS) begin
      value = random.word();
      if (value != NO_BOUNDARY && !plan.contains(plan.values[0], value))
        plan.values[0].push_back(value);
    end
    plan.values[0].sort();
    foreach (plan.rule_defined[i])
      plan.rule_defined[i] = 0;
    for (int j = 0; j < 12; j++) begin
      logic [31:0] bounds[8];
      bounds = '{0, 32'hFFFF_FFFF, plan.values[1][j], plan.values[1][j], 0, 32'hFFFF_FFFF, 0,
                 32'hFFFF_FFFF};
      plan.rules[j] = make_rule(bounds, 1'b1, 8'(8'h40 + j), 8'h00, 8'h00);
      plan.rule_defined[j] = 1;
    end
    plan.rules[12] = plan.match_all_rule(8'hEE);
    plan.rule_defined[12] = 1;
    plan.rules[CATCH_ALL] = plan.random_rule(1'b1);
    plan.rule_defined[CATCH_ALL] = 1;
    plan.scan_limit = 12;
    plan.assign_classes(100);
    plan.assign_leaves();
    return plan;
  endfunction

  function automatic header_t sweep_header(acl_plan plan, int set, int j);
    header_t header;
    logic [7:0] rest;
    logic [7:0] spread;
    spread = {plan.protocol_classes[0], plan.protocol_classes[0], plan.protocol_classes[0][2:1]};
    rest = rotl8(plan.classes[1][j], 3) ^ rotl8(plan.classes[2][0], 5)
           ^ rotl8(plan.classes[3][0], 7) ^ spread;
    header = '0;
    header.dst_addr = plan.values[1][j];
    header.src_port = plan.values[2][0][15:0];
    header.dst_port = plan.values[3][0][15:0];
    header.protocol = plan.protocols[0];
    for (int k = 0; k < plan.classes[0].size(); k++)
      if (plan.classes[0][k] == (8'(set) ^ rest))
        header.src_addr = plan.values[0][k];
    return header;
  endfunction

  // keeps the pending table from filling, so that every key is allocated
  task automatic send_paced(header_t header);
    while (board.busy_entries() + flight.size() >= PENDING_ENTRIES - 4)
      @(posedge clk);
    send(with_handle(header));
    idle(1);
  endtask

  // every set is filled to its last way and then replaces way 0, and every key is read back
  task automatic sweep_sets();
    acl_plan plan;
    plan = sweep_plan();
    load_plan(plan, EXPECT_AUTO);
    for (int j = 0; j < 12; j++)
      for (int set = 0; set < SETS; set++)
        send_paced(sweep_header(plan, set, j));
    drain(4000);
    for (int j = 11; j >= 0; j--)
      for (int set = 0; set < SETS; set++)
        send_paced(sweep_header(plan, set, j));
    drain(4000);
    // the refill of the first key replaced the way after way 0, so the keys of both read back
    for (int set = 0; set < SETS; set++) begin
      send_paced(sweep_header(plan, set, 1));
      send_paced(sweep_header(plan, set, 11));
    end
    drain(4000);
    check_status_quiet();
    // Every set now holds key 11 in way 0 and key 0 in way 1. After a commit to the same
    // tables, both must miss in every set, even after fills into other sets have set
    // ways 0 and 1 valid there. The second pass runs backwards, so every set is read after
    // such fills.
    load_tables(plan);
    commit(EXPECT_AUTO);
    for (int set = 0; set < SETS; set++)
      send_paced(sweep_header(plan, set, 11));
    drain(4000);
    for (int set = SETS - 1; set >= 0; set--)
      send_paced(sweep_header(plan, set, 0));
    drain(4000);
    check_status_quiet();
    // After one more commit every way still holds a key of its set. The 12 keys of set 255
    // go first, and then all 12 keys of each set in rising order, so every set is read after
    // fills into other sets have written each of its ways, and each key must miss.
    load_tables(plan);
    commit(EXPECT_AUTO);
    for (int j = 0; j < 12; j++)
      send_paced(sweep_header(plan, SETS - 1, j));
    drain(4000);
    for (int set = 0; set < SETS; set++)
      for (int j = 0; j < 12; j++)
        send_paced(sweep_header(plan, set, j));
    drain(4000);
    check_status_quiet();
  endtask

  // the flow among the first count whose key sits in the way that the newcomer's set pointer names
  function automatic int victim_of(acl_plan plan, header_t newcomer, int count);
    logic [7:0] set;
    int way;
    set = cache_set(plan.key_of(newcomer));
    way = board.hypotheses[0].pointer[set];
    for (int i = 0; i < count; i++)
      if (board.hypotheses[0].way_valid[set][way]
          && board.hypotheses[0].way_key[set][way] == plan.key_of(plan.flows[i]))
        return i;
    board.bench_error($sformatf("no flow holds way %0d of set %0d", way, set));
    return 0;
  endfunction

  // A commit returns the round-robin pointer to way 0. The race set's pointer has moved on,
  // and after the commit the set is filled again, so the next fill must replace way 0.
  task automatic pointer_after_commit(acl_plan plan);
    logic [7:0] set;
    set = cache_set(plan.key_of(plan.flows[0]));
    if (board.hypotheses[0].pointer[set] == 0)
      board.bench_error("the race set's pointer is still at way 0 before the commit");
    load_tables(plan);
    commit(EXPECT_AUTO);
    send_list(plan.flows[0:WAYS - 1], 2);
    drain(4000);
    send(with_handle(plan.flows[WAYS]));
    drain(2000);
    // flow 0 was in way 0 and must miss; every other flow still hits
    send_list(plan.flows[0:WAYS], 2);
    drain(4000);
    check_status_quiet();
  endtask

  task automatic run_races();
    acl_plan plan;
    header_t fill_set[$];
    header_t pair[$];
    int victim;
    start_run(12);
    plan = race_plan(random.word()[7:0], WAYS + 5);
    load_plan(plan, EXPECT_OKAY);
    // one new key twice, two, four and six cycles apart; one ID, one resolution, then a hit
    for (int gap = 2; gap <= 6; gap += 2) begin
      send(with_handle(plan.flows[WAYS + 4 + gap / 2]));
      idle(gap - 1);
      send(with_handle(plan.flows[WAYS + 4 + gap / 2]));
      drain(2000);
      send(with_handle(plan.flows[WAYS + 4 + gap / 2]));
      idle(1);
    end
    // fill all ways of the set, then replace them one by one
    for (int i = 0; i < WAYS; i++)
      fill_set.push_back(plan.flows[i]);
    send_list(fill_set, 2);
    drain(2000);
    send_list(fill_set, 2);
    for (int round = 0; round < 4; round++) begin
      header_t newcomer;
      newcomer = plan.flows[WAYS + round];
      victim = victim_of(plan, newcomer, WAYS + round);
      // the way's old key is read at the full rate while the fill replaces it, and the new
      // key arrives at the full rate across its resolution
      send(with_handle(newcomer));
      idle(1 + round % 2);
      for (int i = 0; i < 60; i++) begin
        send(with_handle(i % 2 == 0 ? plan.flows[victim] : newcomer));
        idle(1);
      end
      drain(2000);
    end
    // the victim alone at the full rate, so that the fill rewrites its way in the cycle after
    // one of its reads, and that read must still report the victim's own rule
    victim = victim_of(plan, plan.flows[WAYS + 4], WAYS + 4);
    send(with_handle(plan.flows[WAYS + 4]));
    idle(1);
    for (int i = 0; i < 60; i++) begin
      send(with_handle(plan.flows[victim]));
      idle(1);
    end
    drain(2000);
    send_list(plan.flows[0:WAYS + 4], 2);
    drain(2000);
    // an ID freed and reused while its old key still arrives at the full rate
    pair.push_back(plan.flows[WAYS + 4]);
    pair.push_back(plan.flows[WAYS + 8]);
    for (int i = 0; i < 40; i++) begin
      send(with_handle(pair[i >= 20 && i % 4 == 0 ? 1 : 0]));
      idle(1);
    end
    drain(2000);
    check_status_quiet();
    pointer_after_commit(plan);
    sweep_sets();
  endtask

  task automatic run_commit();
    acl_plan plan;
    acl_plan next;
    acl_plan slow;
    header_t misses[$];
    start_run(12);
    plan = make_plan(null, 10, 6, 4, 40, 60, 30, 64);
    load_plan(plan, EXPECT_OKAY);
    // mid-traffic commits, with headers on both phases of the AXI clock
    for (int phase = 0; phase < 4; phase++) begin
      next = phase % 2 == 0 ? make_plan(plan, 0, 0, 0, 40, 60, random.range(0, 60), 0)
                            : same_rules(plan, random.range(0, 60));
      fork
        begin
          idle(phase % 2);
          stream(plan, 240, 2, 2, 5);
        end
        begin
          idle(40);
          load_rules(next);
          load_tables(next);
          commit();
        end
      join
      plan = next;
      drain();
      check_status_quiet();
    end
    // back-to-back commits between two copies of one plan; each flips the bank once
    load_tables(plan);
    fork
      stream(plan, 120, 2, 2, 5);
      begin
        idle(20);
        commit(EXPECT_OKAY);
        commit(EXPECT_EITHER);
        idle(30);
        commit(EXPECT_EITHER);
      end
    join
    drain();
    check_status_quiet();
    // two commits while a miss of the first period is pending
    slow = make_plan(plan, 0, 0, 0, CATCH_ALL, 2, 100, 0);
    load_plan(slow);
    load_tables(slow);
    drain();
    for (int i = 0; i < 3; i++)
      misses.push_back(slow.random_header());
    send_list(misses, 2);
    wait_results();
    commit(EXPECT_OKAY);
    wait_board();
    if (!board.old_generation_busy())
      board.bench_error("no miss of the older generation is pending for the second commit");
    commit(EXPECT_SLVERR);
    check_status_quiet();
    // the same tuples now allocate new entries: the old ones no longer merge
    send_list(misses, 2);
    drain(4000);
    commit(EXPECT_OKAY);
    stream(slow, 60, 2, 2, 0);
    drain(6000);
    check_status_quiet();
    held_protocol_commands(slow);
    reload_under_traffic();
    commit_cases();
  endtask

  // Protocol commands sent right behind a commit, one cycle later on each round. The core
  // holds those that arrive within 16 cycles of the commit and performs them when the guard
  // has passed, on either phase of the AXI clock. Each round renumbers the protocol classes
  // and writes them to both banks, each bank right behind its own commit, and traffic after
  // every commit reads the bank written in the one before.
  task automatic held_protocol_commands(acl_plan plan);
    for (int spacing = 0; spacing < 8; spacing++) begin
      int_queue_t numbers;
      write_t writes[$];
      numbers = random.permutation(8);
      foreach (plan.protocols[j])
        writes.push_back('{ADDR_PROTO_CMD, {21'h0, 3'(numbers[plan.protocol_classes[j]]),
                                           plan.protocols[j]}});
      for (int bank = 0; bank < 2; bank++) begin
        commit(EXPECT_AUTO);
        idle(spacing);
        write_list(writes);
        stream(plan, 30, 2, 2, 5);
        drain(6000);
      end
    end
    check_status_quiet();
  endtask

  // Class tables reloaded into the shadow bank under traffic at irregular spacing, so that
  // table commands meet lookup reads of the same memories. With coarse rules most values
  // share their class with values under other nodes, so a node that keeps an old word
  // gives keys that the following traffic shows as wrong hits or misses.
  task automatic reload_under_traffic();
    acl_plan plan;
    acl_plan next;
    plan = new(random);
    plan.make_universe(16, 10, 3);
    plan.coarse_rules(8);
    plan.assign_classes(0);
    plan.assign_leaves();
    load_plan(plan);
    for (int round = 0; round < 4; round++) begin
      next = same_rules(plan, 0);
      fork
        stream(plan, 400, 2, 5, 100);
        begin
          idle(10 + round);
          load_tables(next);
          commit();
        end
      join
      plan = next;
      stream(plan, 300, 2, 3, 100);
      drain();
    end
    check_status_quiet();
  endtask

  // rule first+i matches source address i alone, and rules before first are invalid, so the
  // flow of address i is scanned for about first+i cycles
  function automatic acl_plan commit_plan(int count, int first);
    acl_plan plan;
    logic [31:0] empty[8];
    plan = new(random);
    plan.make_universe(count, 1, 1);
    foreach (plan.rule_defined[i])
      plan.rule_defined[i] = 0;
    empty = '{1, 0, 1, 0, 1, 0, 1, 0};
    for (int i = 0; i < first; i++) begin
      plan.rules[i] = make_rule(empty, 1'b0, 8'h00, 8'h00, 8'h00);
      plan.rule_defined[i] = 1;
    end
    for (int i = 0; i < count; i++) begin
      logic [31:0] bounds[8];
      bounds = '{plan.values[0][i], plan.values[0][i], 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, 0,
                 32'hFFFF_FFFF};
      plan.rules[first + i] = make_rule(bounds, 1'b1, 8'(i), 8'h00, 8'h00);
      plan.rule_defined[first + i] = 1;
    end
    plan.rules[first + count] = plan.match_all_rule(8'hEE);
    plan.rule_defined[first + count] = 1;
    plan.rules[CATCH_ALL] = plan.random_rule(1'b1);
    plan.rule_defined[CATCH_ALL] = 1;
    plan.scan_limit = first + count;
    plan.assign_classes(100);
    plan.assign_leaves();
    plan.flows.delete();
    for (int i = 0; i < count; i++) begin
      header_t header;
      header = '0;
      header.src_addr = plan.values[0][i];
      header.dst_addr = plan.values[1][0];
      header.src_port = plan.values[2][0][15:0];
      header.dst_port = plan.values[3][0][15:0];
      header.protocol = plan.protocols[0];
      plan.flows.push_back(header);
    end
    return plan;
  endfunction

  // the same plan with the source address classes of flows a+i and b+i exchanged
  function automatic acl_plan exchanged(acl_plan base, int a, int b, int count);
    acl_plan plan;
    plan = new(random);
    plan.copy_universe(base);
    plan.rules = base.rules;
    plan.rule_defined = base.rule_defined;
    plan.scan_limit = base.scan_limit;
    plan.classes = base.classes;
    plan.protocol_classes = base.protocol_classes;
    plan.leaves = base.leaves;
    for (int i = 0; i < count; i++)
      plan.set_class(0, b + i, base.classes[0][a + i]);
    return plan;
  endfunction

  // no miss pending, and the last commit long enough ago that the next one must be taken
  task automatic quiet();
    drain(8000);
    idle(2 * COMMIT_TRAVEL + 8);
  endtask

  localparam int PAIRS = 6;
  localparam int SCAN_FIRST = 120;

  task automatic commit_cases();
    acl_plan plan;
    acl_plan other;
    header_t pairs[$];
    header_t fresh[$];
    int next_flow;
    plan = commit_plan(48, SCAN_FIRST);
    load_plan(plan);
    // Flows 0 to 5 (L) and 6 to 11 (N) alternate around a commit. The bank that becomes
    // active gives each N the key that its L had in the old bank, with another first match.
    // An N right behind the commit must not merge onto its L (C5), an L accepted one or two
    // cycles before the commit must not fill its old key (T2), and after the resolutions
    // every N must still miss instead of hitting with the rule of its L (C8).
    for (int i = 0; i < PAIRS; i++) begin
      pairs.push_back(plan.flows[i]);
      pairs.push_back(plan.flows[PAIRS + i]);
    end
    other = exchanged(plan, 0, PAIRS, PAIRS);
    for (int parity = 0; parity < 2; parity++) begin
      load_tables(parity == 0 ? other : plan);
      quiet();
      align(0);
      fork
        begin
          idle(parity);
          send_list(pairs, 2);
        end
        begin
          idle(6);
          commit(EXPECT_OKAY);
        end
      join
      drain(8000);
      send_list(pairs, 2);
      drain(8000);
    end
    check_status_quiet();
    // both banks alike: a flow allocated before the commit and resolved after it must
    // miss again in the new period (C8)
    load_tables(plan);
    quiet();
    fresh = plan.flows[2 * PAIRS:3 * PAIRS - 1];
    align(0);
    fork
      send_list(fresh, 2);
      begin
        idle(5);
        commit(EXPECT_OKAY);
      end
    join
    drain(8000);
    send_list(fresh, 2);
    drain(8000);
    next_flow = 3 * PAIRS;
    fill_meets_commit(plan, next_flow);
    second_commit_refused(plan, next_flow);
    check_status_quiet();
  endtask

  // A fill written in the cycle in which a commit reaches the cache must not survive it
  // (C9). The commit follows the header by a delay that moves its arrival at the cache
  // across the end of the flow's scan, one cycle per step. The flow of address i ends its
  // scan on rule SCAN_FIRST+i, and FILL_MARGIN is the rest of the way from the header to
  // the fill, less the way from the COMMIT write to stage 9, as measured on this design.
  localparam int FILL_MARGIN = 8;

  task automatic fill_meets_commit(acl_plan plan, ref int next_flow);
    for (int step = -4; step <= 4; step++) begin
      header_t flow;
      flow = plan.flows[next_flow];
      next_flow++;
      quiet();
      send(with_handle(flow));
      idle(SCAN_FIRST + next_flow - 1 + FILL_MARGIN + step);
      commit(EXPECT_OKAY);
      drain(8000);
      send(with_handle(flow));
      drain(8000);
    end
  endtask

  // A second commit right behind the first, while misses allocated before the first are
  // still being scanned, and retried until it is taken (C6). Every attempt that ends while
  // such a miss is unresolved must be refused.
  task automatic second_commit_refused(acl_plan plan, ref int next_flow);
    header_t flows[$];
    bit taken;
    for (int i = 0; i < 10; i++)
      flows.push_back(plan.flows[next_flow + i]);
    next_flow += 10;
    quiet();
    fork
      send_list(flows, 2);
      begin
        idle(7);
        commit(EXPECT_OKAY);
      end
    join
    taken = 0;
    for (int attempt = 0; attempt < 400 && !taken; attempt++) begin
      logic [1:0] response;
      bit responded;
      int_queue_t unresolved;
      axi_write(ADDR_COMMIT, random.word(), 4'hF, response, responded);
      if (!responded) begin
        fail($sformatf("cycle %0d: no response to COMMIT", cycle));
        break;
      end
      unresolved = board.old_busy_headers(u_axi.last_write_handshake);
      idle(RESOLUTION_TRAVEL);
      wait_board();
      taken = response === RESP_OKAY;
      foreach (unresolved[k])
        if (taken && board.still_busy(unresolved[k]))
          fail($sformatf("cycle %0d: COMMIT taken while the miss of header %0d from an older bank is unresolved",
                         cycle, unresolved[k]));
    end
    if (!taken)
      fail($sformatf("cycle %0d: second COMMIT never taken", cycle));
    drain(8000);
  endtask

  // wait until the AXI clock rises with clk (phase 0) or falls (phase 1)
  task automatic align(int phase);
    @(posedge clk);
    while (s_axi_aclk !== (phase == 0 ? 1'b1 : 1'b0))
      @(posedge clk);
  endtask

  task automatic core_request_parity(int parity);
    logic [31:0] status;
    longint handshake;
    longint completed;
    if (core_requests % 2 != parity)
      read_status(status, handshake, completed);
  endtask

  // a core reset in mid-traffic; an access waits on the core when rst_n falls, and a header
  // and an access arrive in the first cycle with rst_n high
  localparam int FIRST_THRESHOLD = 0;
  localparam int FIRST_COMMIT = 1;
  localparam int FIRST_STAGING = 2;

  task automatic core_reset_case(acl_plan plan, int parity, int phase, bit waiting_commit,
                                 int first_kind);
    int field;
    int slot;
    logic [31:0] word;
    logic [1:0] response;
    bit responded;
    logic [31:0] data;
    longint handshake;
    longint completed;
    logic [31:0] status;
    core_request_parity(parity);
    fork
      stream(plan, 40, 2, 2, 20);
      begin
        idle(30);
        fork
          begin
            if (waiting_commit)
              axi_write(ADDR_COMMIT, 32'h1, 4'hF, response, responded);
            else
              axi_read(ADDR_OVERRUN, data, response, responded, handshake, completed);
          end
          begin
            if (waiting_commit)
              @(u_axi.write_handshake);
            else
              @(u_axi.read_handshake);
            rst_request = 1'b0;
          end
        join
        if (!responded || response !== RESP_SLVERR)
          fail($sformatf("cycle %0d: access waiting when rst_n fell: response %0b, expected SLVERR",
                         cycle, response));
      end
    join
    // during the reset: core accesses refused, AXI registers served, headers dropped
    fork
      begin
        for (int i = 0; i < 10; i++) begin
          send(with_handle(plan.random_header()));
          idle(1);
        end
      end
      begin
        write_expect(ADDR_DROOP_THRESHOLD, 32'h155, 4'hF, RESP_SLVERR);
        read_expect(ADDR_STATUS, RESP_SLVERR, 32'h0, 32'h0);
        // data for the staging word that the first access after the reset writes
        field = random.below(FIELDS);
        slot = random.below(7);
        word = plan.level1_word[field][plan.first_level1(field)][32*slot +: 32];
        write_expect(ADDR_FIELD_DATA, word, 4'hF, RESP_OKAY);
        tables.field_data = word;
        read_expect(ADDR_FIELD_DATA, RESP_OKAY, word);
      end
    join
    idle(6);
    align(phase);
    rst_request = 1'b1;
    // the reset flag may still refuse this access, but a refused access must leave no effect
    fork
      send(with_handle(plan.random_header()));
      begin
        if (first_kind == FIRST_COMMIT) begin
          commit(EXPECT_EITHER);
        end else if (first_kind == FIRST_STAGING) begin
          // the word is taken and kept, or refused; either way the plan's load then relies on it
          axi_write(ADDR_FIELD_CMD, {18'h0, 2'(field), 5'h0, 7'(slot)}, 4'hF, response, responded);
          if (responded && response === RESP_OKAY)
            apply_write(ADDR_FIELD_CMD, {18'h0, 2'(field), 5'h0, 7'(slot)});
          load_tables(plan);
          commit(EXPECT_OKAY);
        end else begin
          axi_write(ADDR_DROOP_THRESHOLD, 32'h2AA, 4'hF, response, responded);
          read_expect(ADDR_DROOP_THRESHOLD, RESP_OKAY,
                      responded && response === RESP_OKAY ? 32'h2AA : 32'h0);
          write_expect(ADDR_DROOP_THRESHOLD, 32'h2AA, 4'hF, RESP_OKAY);
        end
      end
    join
    stream(plan, 30, 2, 3, 20);
    check_status_quiet();
    read_expect(ADDR_OVERRUN, RESP_OKAY, 32'(overrun_expected));
    read_expect(ADDR_TEMP_THRESHOLD, RESP_OKAY, 32'h3FF);
    write_expect(ADDR_DROOP_THRESHOLD, 32'h0, 4'hF, RESP_OKAY);
  endtask

  // an AXI reset in mid-traffic, while a commit or nothing waits on the core
  task automatic axi_reset_case(acl_plan plan, int parity, bit with_commit);
    logic [1:0] response;
    bit responded;
    core_request_parity(parity);
    fork
      stream(plan, 80, 2, 2, 20);
      begin
        idle(40);
        if (with_commit) begin
          fork
            axi_write(ADDR_COMMIT, 32'h1, 4'hF, response, responded);
            begin
              @(u_axi.write_handshake);
              aresetn_request = 1'b0;
            end
          join
        end else begin
          @(posedge s_axi_aclk);
          aresetn_request = 1'b0;
        end
        tables.axi_reset();
        repeat (6) @(posedge s_axi_aclk);
        aresetn_request = 1'b1;
        u_axi.expect_first_cycle = 1;
        if (parity == 0) begin
          read_expect(ADDR_ID, RESP_OKAY, ID_VALUE);
          read_expect(ADDR_FIELD_DATA, RESP_OKAY, 32'h0);
        end else begin
          write_expect(ADDR_FIELD_DATA, 32'h0F0F_1234, 4'hF, RESP_OKAY);
          read_expect(ADDR_FIELD_DATA, RESP_OKAY, 32'h0F0F_1234);
          tables.field_data = 32'h0F0F_1234;
        end
        for (int w = 0; w < 9; w++)
          read_expect(16'(ADDR_RULE_DATA + 4 * w), RESP_OKAY, 32'h0);
        read_expect(ADDR_DROOP_THRESHOLD, RESP_OKAY, 32'h2AA, 32'h3FF);
      end
    join
    check_status_quiet();
  endtask

  // a commit that rst_n meets at each point of its crossing is performed before the reset
  // or refused, and never performed after it
  task automatic reset_during_commit(int delay);
    logic [1:0] response;
    bit responded;
    fork
      axi_write(ADDR_COMMIT, 32'h1, 4'hF, response, responded);
      begin
        @(u_axi.write_handshake);
        idle(delay);
        rst_request = 1'b0;
      end
    join
    if (!responded)
      fail($sformatf("cycle %0d: no response to a commit cut by a core reset", cycle));
    idle(6);
    rst_request = 1'b1;
    idle(4);
    check_status_quiet();
  endtask

  task automatic run_resets();
    acl_plan plan;
    start_run(12);
    plan = make_plan(null, 10, 6, 4, 60, 40, 40, 48);
    load_plan(plan, EXPECT_OKAY);
    load_tables(plan);
    stream(plan, 60, 2, 3, 10);
    alarm_check_from = -1;
    write_expect(ADDR_DROOP_THRESHOLD, 32'h2AA, 4'hF, RESP_OKAY);
    // core reset alone, after an odd and after an even number of core requests
    core_reset_case(plan, 1, 0, 1, FIRST_THRESHOLD);
    // the tables are kept, so a commit with no new writes makes them live again
    commit(EXPECT_OKAY);
    stream(plan, 60, 2, 2, 10);
    core_reset_case(plan, 0, 1, 0, FIRST_COMMIT);
    stream(plan, 60, 2, 2, 10);
    core_reset_case(plan, 1, 1, 1, FIRST_STAGING);
    stream(plan, 80, 2, 2, 5);
    for (int delay = 0; delay < 6; delay++)
      reset_during_commit(delay);
    commit(EXPECT_OKAY);
    write_expect(ADDR_DROOP_THRESHOLD, 32'h2AA, 4'hF, RESP_OKAY);
    // AXI reset alone, with a commit waiting on the core and with nothing waiting
    axi_reset_case(plan, 1, 1);
    axi_reset_case(plan, 0, 0);
    axi_reset_case(plan, 0, 1);
    stream(plan, 60, 2, 2, 10);
    drain();
    check_status_quiet();
    class_write_cut_by_reset(plan);
    short_resets();
  endtask

  // Rules that end every scan within five rules and a class for every value, so that most
  // headers allocate and resolutions follow each other closely.
  task automatic short_resets();
    acl_plan plan;
    plan = new(random);
    plan.make_universe(10, 6, 4);
    plan.coarse_rules(4);
    plan.assign_classes(100);
    plan.assign_leaves();
    plan.make_flows(16);
    load_plan(plan);
    load_tables(plan);
    // one-cycle core resets on both phases of the AXI clock, with a command held on the core
    // or right after a resolution has left
    for (int phase = 0; phase < 2; phase++) begin
      for (int lead = 20; lead <= 50; lead += 30)
        short_reset_case(plan, phase, lead, -1);
      for (int delay = 0; delay < 3; delay++)
        short_reset_case(plan, phase, 20, delay);
    end
  endtask

  // A one-cycle core reset in mid-traffic, while misses are being resolved (T1). Either a
  // protocol command waits on the core behind the commit before it, or the reset follows a
  // resolution at the port, with the next ones on their way. The command rewrites the class
  // that both banks already hold, so only its response is judged, and it must be SLVERR.
  // Nothing from before the reset may leave after it, which the per-cycle checks enforce,
  // and the header in the first cycle with rst_n high gets its result.
  bit pulse_requested = 0;

  // after_resolution is -1 for the held command, else the delay after a resolution leaves
  task automatic short_reset_case(acl_plan plan, int phase, int lead, int after_resolution);
    logic [1:0] response;
    bit responded;
    longint commit_handshake;
    bit pulsed;
    pulse_requested = 0;
    pulsed = 0;
    align(0);
    fork
      begin
        idle(phase);
        for (int i = 0; i < lead + 50; i++) begin
          if (pulse_requested && !pulsed) begin
            rst_request = 1'b0;
            @(posedge clk);
            rst_request = 1'b1;
            pulsed = 1;
          end
          send(with_handle(plan.random_header()));
          idle(1);
        end
      end
      if (after_resolution >= 0) begin
        idle(2 * lead);
        while (mres_valid !== 1'b1)
          @(posedge clk);
        idle(after_resolution);
        pulse_requested = 1;
      end else begin
        idle(2 * lead);
        commit(EXPECT_OKAY);
        commit_handshake = u_axi.last_write_handshake;
        fork
          axi_write(ADDR_PROTO_CMD, {21'h0, plan.protocol_classes[0], plan.protocols[0]}, 4'hF,
                    response, responded);
          begin
            @(u_axi.write_handshake);
            pulse_requested = 1;
          end
        join
        if (!responded || response !== RESP_SLVERR)
          fail($sformatf("cycle %0d: protocol command waiting across a one-cycle reset: response %0b, expected SLVERR",
                         cycle, responded ? response : 2'bxx));
      end
    join
    if (!pulsed || (after_resolution < 0 && reset_started + 1 >= commit_handshake + COMMIT_TRAVEL))
      board.bench_error($sformatf("the one-cycle reset at cycle %0d did not fall while the command was held",
                                  reset_started));
    commit(EXPECT_AUTO);
    stream(plan, 30, 2, 2, 10);
    drain();
    check_status_quiet();
  endtask

  // A class word command whose write a lookup may defer, met by a core reset from before the
  // core performs it to a few cycles after (T7). The shadow bank holds a word in which two
  // values share a class, and the command gives them classes of their own. With OKAY the
  // new word must be in effect after the next commit, so the second probe header misses
  // where the old word would make it hit. With SLVERR the word is written again.
  task automatic class_write_cut_by_reset(acl_plan plan);
    int field;
    int node;
    int first;
    logic [63:0] old_word;
    logic [63:0] new_word;
    header_t probes[2];
    field = -1;
    for (int f = 0; f < FIELDS && field < 0; f++)
      for (int j = 1; j < plan.values[f].size() && field < 0; j++)
        if (plan.leaves[f][j] / 8 == plan.leaves[f][j - 1] / 8
            && plan.classes[f][j] != plan.classes[f][j - 1]) begin
          field = f;
          first = j - 1;
        end
    if (field < 0) begin
      board.bench_error("no tree node holds two values of different classes");
      return;
    end
    node = plan.leaves[field][first] / 8;
    new_word = plan.class_bytes[field][node];
    old_word = new_word;
    old_word[8 * (plan.leaves[field][first + 1] % 8) +: 8] = plan.classes[field][first];
    for (int k = 0; k < 2; k++) begin
      probes[k] = plan.flows[0];
      case (field)
        0: probes[k].src_addr = plan.values[0][first + k];
        1: probes[k].dst_addr = plan.values[1][first + k];
        2: probes[k].src_port = plan.values[2][first + k][15:0];
        default: probes[k].dst_port = plan.values[3][first + k][15:0];
      endcase
    end
    for (int parity = 0; parity < 2; parity++)
      for (int delay = 1; delay <= 6; delay++)
        class_write_case(field, node, old_word, new_word, probes, delay, parity, plan);
  endtask

  task automatic write_class_word(int field, int node, logic [63:0] word);
    for (int w = 0; w < 2; w++) begin
      sw_write(ADDR_FIELD_DATA, word[32*w +: 32]);
      sw_write(ADDR_FIELD_CMD, {18'h0, 2'(field), 2'b00, 3'(OP_STAGING), 1'b0, 6'(w)});
    end
    sw_write(ADDR_FIELD_CMD, {18'h0, 2'(field), 2'b00, 3'(OP_CLASS_WORD), 1'b0, 6'(node)});
  endtask

  task automatic class_write_case(int field, int node, logic [63:0] old_word,
                                  logic [63:0] new_word, header_t probes[2], int delay,
                                  int parity, acl_plan plan);
    logic [31:0] command;
    logic [1:0] response;
    bit responded;
    // bank 1 must be the shadow bank both before and after the reset
    if (board.bank_now) begin
      quiet();
      commit(EXPECT_OKAY);
    end
    write_class_word(field, node, old_word);
    for (int w = 0; w < 2; w++) begin
      sw_write(ADDR_FIELD_DATA, new_word[32*w +: 32]);
      sw_write(ADDR_FIELD_CMD, {18'h0, 2'(field), 2'b00, 3'(OP_STAGING), 1'b0, 6'(w)});
    end
    idle(COMMIT_TRAVEL + 4);
    command = {18'h0, 2'(field), 2'b00, 3'(OP_CLASS_WORD), 1'b0, 6'(node)};
    align(0);
    fork
      begin
        idle(parity);
        for (int i = 0; i < 12; i++) begin
          send(with_handle(plan.flows[random.below(plan.flows.size())]));
          idle(1);
        end
      end
      fork
        axi_write(ADDR_FIELD_CMD, command, 4'hF, response, responded);
        begin
          @(u_axi.write_handshake);
          idle(delay);
          rst_request = 1'b0;
          idle(6);
          rst_request = 1'b1;
        end
      join
    join
    if (!responded) begin
      fail($sformatf("cycle %0d: no response to a field command cut by a core reset", cycle));
    end else if (response === RESP_OKAY) begin
      // the staging words were known when the command was sent
      tables.staging[field][63:0] = new_word;
      tables.staging_known[field][1:0] = 2'b11;
      tables.field_command(1'b1, command);
      tables.core_reset();
    end else begin
      write_class_word(field, node, new_word);
    end
    commit(EXPECT_AUTO);
    send(with_handle(probes[0]));
    drain();
    send(with_handle(probes[1]));
    idle(1);
    send(with_handle(probes[0]));
    drain();
  endtask

  task automatic run_axi();
    logic [15:0] unmapped[$] = '{16'h0010, 16'h0014, 16'h001C, 16'h0028, 16'h002C, 16'h0034,
                                 16'h003C, 16'h0068, 16'h006C, 16'h0080 + 16'h0008, 16'h00FC,
                                 16'h0100, 16'h1000, 16'h8020, 16'h8004, 16'hFFFC, 16'h0022,
                                 16'h0001, 16'h0086, 16'h0026};
    logic [15:0] read_only[$] = '{ADDR_ID, ADDR_STATUS, ADDR_OVERRUN, ADDR_SENSOR_CODE,
                                  16'(ADDR_SENSOR_CODE + 4), 16'(ADDR_SENSOR_CODE + 8),
                                  16'(ADDR_SENSOR_CODE + 12)};
    logic [15:0] write_only[$] = '{ADDR_COMMIT, ADDR_FIELD_CMD, ADDR_PROTO_CMD, ADDR_RULE_CMD};
    acl_plan plan;
    start_run(12);
    alarm_check_from = -1;
    fork
      stream(make_plan(null, 6, 4, 3, 8, 50, 50, 16), 200, 2, 5, 50);
      begin
        read_expect(ADDR_ID, RESP_OKAY, ID_VALUE);
        read_expect(ADDR_STATUS, RESP_OKAY, 32'h0);
        read_expect(ADDR_OVERRUN, RESP_OKAY, 32'h0);
        read_expect(ADDR_FIELD_DATA, RESP_OKAY, 32'h0);
        for (int w = 0; w < 9; w++)
          read_expect(16'(ADDR_RULE_DATA + 4 * w), RESP_OKAY, 32'h0);
        read_expect(ADDR_DROOP_THRESHOLD, RESP_OKAY, 32'h0);
        read_expect(ADDR_TEMP_THRESHOLD, RESP_OKAY, 32'h3FF);
        for (int ch = 0; ch < 4; ch++)
          read_expect(16'(ADDR_SENSOR_CODE + 4 * ch), RESP_OKAY, 32'h0, 32'hFFFE_FC00);
        // channel orders and slow response ready
        for (int mode = 0; mode < 3; mode++) begin
          u_axi.order_mode = mode;
          u_axi.response_delay_max = mode;
          for (int i = 0; i < 4; i++) begin
            logic [31:0] value;
            value = random.word();
            write_expect(ADDR_FIELD_DATA, value, 4'hF, RESP_OKAY);
            read_expect(ADDR_FIELD_DATA, RESP_OKAY, value);
            write_expect(16'(ADDR_RULE_DATA + 4 * random.below(9)), value, 4'hF, RESP_OKAY);
            write_expect(ADDR_DROOP_THRESHOLD, value, 4'hF, RESP_OKAY);
            write_expect(ADDR_TEMP_THRESHOLD, ~value, 4'hF, RESP_OKAY);
            read_expect(ADDR_DROOP_THRESHOLD, RESP_OKAY, {22'h0, value[9:0]});
            read_expect(ADDR_TEMP_THRESHOLD, RESP_OKAY, {22'h0, ~value[9:0]});
            read_expect(ADDR_DROOP_THRESHOLD, RESP_OKAY, {22'h0, value[9:0]});
          end
        end
        u_axi.order_mode = 0;
        u_axi.response_delay_max = 0;
        for (int w = 0; w < 9; w++) begin
          write_expect(16'(ADDR_RULE_DATA + 4 * w), 32'h0101_0101 * w, 4'hF, RESP_OKAY);
          tables.rule_data[w] = 32'h0101_0101 * w;
        end
        for (int w = 0; w < 9; w++)
          read_expect(16'(ADDR_RULE_DATA + 4 * w), RESP_OKAY, 32'h0101_0101 * w);
        write_expect(ADDR_FIELD_DATA, 32'hCAFE_F00D, 4'hF, RESP_OKAY);
        tables.field_data = 32'hCAFE_F00D;
        write_expect(ADDR_DROOP_THRESHOLD, 32'h123, 4'hF, RESP_OKAY);
        write_expect(ADDR_TEMP_THRESHOLD, 32'h3FF, 4'hF, RESP_OKAY);
        // partial strobes: refused, no effect
        foreach (unmapped[i]) begin
          logic [3:0] strobe;
          strobe = 4'(random.range(0, 14));
          write_expect(ADDR_FIELD_DATA, 32'h0BAD_0000 + i, strobe, RESP_SLVERR);
          write_expect(ADDR_DROOP_THRESHOLD, 32'h3FF, strobe, RESP_SLVERR);
          write_expect(16'(ADDR_RULE_DATA + 4 * (i % 9)), 32'hFFFF_FFFF, strobe, RESP_SLVERR);
        end
        write_expect(ADDR_COMMIT, 32'h1, 4'h1, RESP_SLVERR);
        write_expect(ADDR_RULE_CMD, 32'h3, 4'h7, RESP_SLVERR);
        write_expect(ADDR_FIELD_CMD, 32'h0000_0080, 4'hE, RESP_SLVERR);
        read_expect(ADDR_FIELD_DATA, RESP_OKAY, 32'hCAFE_F00D);
        read_expect(ADDR_DROOP_THRESHOLD, RESP_OKAY, 32'h123);
        for (int w = 0; w < 9; w++)
          read_expect(16'(ADDR_RULE_DATA + 4 * w), RESP_OKAY, 32'h0101_0101 * w);
        // unmapped addresses: refused, and reads return 0
        foreach (unmapped[i]) begin
          read_expect(unmapped[i], RESP_SLVERR, 32'h0);
          write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
        end
        read_expect(ADDR_FIELD_DATA, RESP_OKAY, 32'hCAFE_F00D);
        read_expect(ADDR_DROOP_THRESHOLD, RESP_OKAY, 32'h123);
        // read-only registers refuse writes
        foreach (read_only[i])
          write_expect(read_only[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
        read_expect(ADDR_ID, RESP_OKAY, ID_VALUE);
        // write-only registers read 0 with OKAY, and a read has no effect
        foreach (write_only[i])
          read_expect(write_only[i], RESP_OKAY, 32'h0);
        // every register that can be read back still holds its last write
        write_expect(ADDR_TEMP_THRESHOLD, 32'h155, 4'hF, RESP_OKAY);
        write_expect(ADDR_DROOP_THRESHOLD, 32'h2AA, 4'hF, RESP_OKAY);
        read_expect(ADDR_TEMP_THRESHOLD, RESP_OKAY, 32'h155);
        write_expect(ADDR_TEMP_THRESHOLD, 32'h3FF, 4'hF, RESP_OKAY);
        write_expect(ADDR_DROOP_THRESHOLD, 32'h123, 4'hF, RESP_OKAY);
        read_expect(ADDR_FIELD_DATA, RESP_OKAY, 32'hCAFE_F00D);
        read_expect(ADDR_DROOP_THRESHOLD, RESP_OKAY, 32'h123);
        read_expect(ADDR_TEMP_THRESHOLD, RESP_OKAY, 32'h3FF);
        for (int w = 0; w < 9; w++)
          read_expect(16'(ADDR_RULE_DATA + 4 * w), RESP_OKAY, 32'h0101_0101 * w);
      end
    join
    wait_results();
    check_overrun();
    check_status_quiet();
    // the refused writes left no trace in the tables
    plan = make_plan(null, 8, 6, 4, 24, 60, 30, 48);
    load_plan(plan, EXPECT_OKAY);
    stream(plan, 300, 2, 3, 10);
    drain();
    check_status_quiet();
    write_expect(ADDR_DROOP_THRESHOLD, 32'h0, 4'hF, RESP_OKAY);
    idle(4);
    alarm_expected = 2'b00;
    alarm_check_from = cycle;
    stream(plan, 40, 2, 3, 10);
    wait_results();
  endtask

  task automatic set_codes(logic [9:0] droop, logic [9:0] temperature, logic [9:0] spare2,
                           logic [9:0] spare3);
    sensor_stimulus_pkg::code[0] = droop;
    sensor_stimulus_pkg::code[1] = temperature;
    sensor_stimulus_pkg::code[2] = spare2;
    sensor_stimulus_pkg::code[3] = spare3;
  endtask

  // wait until every channel's register shows the code that the sensor now returns
  task automatic wait_codes(logic [9:0] codes[4]);
    for (int ch = 0; ch < 4; ch++) begin
      int polls;
      logic [31:0] data;
      logic [1:0] response;
      bit responded;
      longint handshake;
      longint completed;
      for (polls = 0; polls < 400; polls++) begin
        axi_read(16'(ADDR_SENSOR_CODE + 4 * ch), data, response, responded, handshake, completed);
        if (!responded || response !== RESP_OKAY)
          fail($sformatf("cycle %0d: SENSOR_CODE%0d read refused", cycle, ch));
        if (data[31:17] !== 0 || data[15:10] !== 0)
          fail($sformatf("cycle %0d: SENSOR_CODE%0d %08h has reserved bits set", cycle, ch, data));
        if (data[16] === 1'b1 && data[9:0] === codes[ch])
          break;
        idle(10);
      end
      if (polls == 400)
        fail($sformatf("cycle %0d: SENSOR_CODE%0d never showed code %03h", cycle, ch, codes[ch]));
    end
  endtask

  function automatic logic [1:0] alarm_of(logic [9:0] droop, logic [9:0] temperature,
                                          logic [9:0] droop_threshold,
                                          logic [9:0] temp_threshold);
    return {temperature > temp_threshold, droop < droop_threshold};
  endfunction

  // thresholds and codes as given; the alarm is then checked in every cycle
  task automatic alarm_step(logic [9:0] codes[4], logic [9:0] droop_threshold,
                            logic [9:0] temp_threshold);
    alarm_check_from = -1;
    set_codes(codes[0], codes[1], codes[2], codes[3]);
    write_expect(ADDR_DROOP_THRESHOLD, {22'h0, droop_threshold}, 4'hF, RESP_OKAY);
    write_expect(ADDR_TEMP_THRESHOLD, {random.word()[31:10], temp_threshold}, 4'hF, RESP_OKAY);
    wait_codes(codes);
    idle(4);
    alarm_expected = alarm_of(codes[0], codes[1], droop_threshold, temp_threshold);
    alarm_check_from = cycle + 1;
    idle(300);
  endtask

  task automatic run_sensor();
    logic [9:0] codes[4];
    logic [31:0] data;
    logic [1:0] response;
    bit responded;
    longint handshake;
    longint completed;
    codes = '{10'h200, 10'h150, 10'h3FF, 10'h001};
    set_codes(codes[0], codes[1], codes[2], codes[3]);
    alarm_check_from = -1;
    // a short reset; the compares would be true on any code, so only the mask keeps alarm low
    start_run(10);
    write_expect(ADDR_DROOP_THRESHOLD, 32'h3FF, 4'hF, RESP_OKAY);
    write_expect(ADDR_TEMP_THRESHOLD, 32'h0, 4'hF, RESP_OKAY);
    axi_read(ADDR_SENSOR_CODE, data, response, responded, handshake, completed);
    if (completed < reset_released + FIRST_CODE_CYCLE && data !== 32'h0)
      fail($sformatf("cycle %0d: SENSOR_CODE0 %08h before the first code", cycle, data));
    // every channel has its first code by its stated cycle
    while (cycle < reset_released + FIRST_CODE_CYCLE + 3 * CODE_SPACING)
      @(posedge clk);
    for (int ch = 0; ch < 4; ch++)
      read_expect(16'(ADDR_SENSOR_CODE + 4 * ch), RESP_OKAY, {15'h0, 1'b1, 6'h0, codes[ch]});
    wait_codes(codes);
    alarm_expected = 2'b11;
    alarm_check_from = cycle + 4;
    idle(300);
    // equal to the threshold is neither below nor above
    alarm_step(codes, 10'h200, 10'h150);
    codes[0] = 10'h1FF;
    alarm_step(codes, 10'h200, 10'h150);
    codes[1] = 10'h151;
    alarm_step(codes, 10'h200, 10'h150);
    codes = '{10'h000, 10'h3FF, 10'h155, 10'h2AA};
    alarm_step(codes, 10'h000, 10'h3FF);
    alarm_step(codes, 10'h001, 10'h3FE);
    // a short core reset: alarm low at once, and masked again until new codes arrive
    alarm_check_from = -1;
    rst_request = 1'b0;
    idle(10);
    rst_request = 1'b1;
    idle(1);
    write_expect(ADDR_DROOP_THRESHOLD, 32'h3FF, 4'hF, RESP_OKAY);
    write_expect(ADDR_TEMP_THRESHOLD, 32'h0, 4'hF, RESP_OKAY);
    read_expect(ADDR_SENSOR_CODE + 16'h4, RESP_OKAY, 32'h0);
    codes = '{10'h010, 10'h020, 10'h030, 10'h040};
    set_codes(codes[0], codes[1], codes[2], codes[3]);
    wait_codes(codes);
    alarm_expected = 2'b11;
    alarm_check_from = cycle + 4;
    idle(200);
    alarm_step(codes, 10'h010, 10'h020);
  endtask

  task automatic run_overrun();
    acl_plan plan;
    start_run(12);
    plan = make_plan(null, 8, 6, 4, 24, 60, 30, 48);
    load_plan(plan, EXPECT_OKAY);
    // valid in every cycle: every other header is dropped and counted
    for (int i = 0; i < 41; i++)
      send(with_handle(plan.flows[random.below(plan.flows.size())]));
    idle(10);
    for (int i = 0; i < 30; i++) begin
      send(with_handle(plan.flows[random.below(plan.flows.size())]));
      send(with_handle(plan.flows[random.below(plan.flows.size())]));
      idle(1);
    end
    stream(plan, 300, 1, 3, 10);
    check_overrun();
    drain();
    check_status_quiet();
    // a core reset clears the count; headers while rst_n is low are not counted
    rst_request = 1'b0;
    for (int i = 0; i < 8; i++)
      send(with_handle(plan.flows[0]));
    rst_request = 1'b1;
    send(with_handle(plan.flows[1]));
    send(with_handle(plan.flows[2]));
    idle(3);
    check_overrun();
    commit(EXPECT_OKAY);
    stream(plan, 200, 1, 2, 10);
    check_overrun();
    drain();
    check_status_quiet();
  endtask

  task automatic run_rules();
    acl_plan plan;
    acl_plan next;
    header_t first;
    header_t second;
    header_t fresh[$];
    rule_t extra;
    logic [31:0] bounds[8];
    logic [1:0] response;
    bit responded;
    logic [31:0] status;
    longint handshake;
    longint completed;
    start_run(12);
    // no rule before 200 tells the first two source addresses apart, so their headers share a key
    plan = new(random);
    plan.make_universe(6, 4, 3);
    plan.random_rules(200, 12);
    // rules before 150 are invalid, so the first miss is scanned for at least 150 cycles
    for (int i = 0; i < 200; i++) begin
      if (i < 150)
        plan.rules[i][8][24] = 1'b0;
      if (rule_field_matches(plan.rules[i], 0, plan.values[0][0])
          != rule_field_matches(plan.rules[i], 0, plan.values[0][1])) begin
        plan.rules[i][0] = 32'h0;
        plan.rules[i][1] = 32'hFFFF_FFFF;
      end
    end
    plan.assign_classes(0);
    plan.assign_leaves();
    plan.make_flows(24);
    load_plan(plan, EXPECT_OKAY);
    load_tables(plan);
    first = plan.flows[0];
    first.src_addr = plan.values[0][0];
    second = first;
    second.src_addr = plan.values[0][1];
    // a new rule that matches only the first header, requested while its miss is pending
    bounds = '{plan.values[0][0], plan.values[0][0], 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, 0,
               32'hFFFF_FFFF};
    extra = make_rule(bounds, 1'b1, 8'h55, 8'h00, 8'h00);
    for (int w = 0; w < 9; w++)
      sw_write(16'(ADDR_RULE_DATA + 4 * w), extra[w]);
    send(with_handle(first));
    idle(1);
    send(with_handle(second));
    wait_results();
    axi_write(ADDR_RULE_CMD, 32'd5, 4'hF, response, responded);
    if (!responded || response !== RESP_OKAY)
      fail($sformatf("cycle %0d: RULE_CMD refused with no write waiting", cycle));
    else
      apply_write(ADDR_RULE_CMD, 32'd5);
    wait_board();
    read_status(status, handshake, completed);
    if (status[STATUS_RULE_BUSY] !== 1'b1 || status[STATUS_RULES_DIRTY] !== 1'b1)
      fail($sformatf("cycle %0d: STATUS %08h, expected rule_busy and rules_dirty while a miss is pending",
                     cycle, status));
    // a second command while the first waits is refused and never performed
    write_expect(ADDR_RULE_CMD, 32'd3, 4'hF, RESP_SLVERR);
    // the waiting write keeps the staging words of its request (T3)
    for (int w = 0; w < 9; w++)
      sw_write(16'(ADDR_RULE_DATA + 4 * w), random.word());
    // new keys no longer allocate; the pending key still merges
    for (int i = 0; i < 8; i++)
      fresh.push_back(plan.random_header());
    fork
      begin
        send_list(fresh, 2);
        send(with_handle(second));
        idle(1);
        send(with_handle(first));
      end
      begin
        idle(6);
        read_status(status, handshake, completed);
      end
    join
    drain(2000);
    wait_rule_idle();
    // the cached entries still answer with the rules of their commit period
    stream(plan, 60, 2, 2, 0);
    drain(2000);
    check_status_quiet();
    // new class tables that tell the two addresses apart, then commit
    next = new(random);
    next.copy_universe(plan);
    next.rules = plan.rules;
    next.rule_defined = plan.rule_defined;
    next.rules[5] = extra;
    next.scan_limit = 200;
    next.assign_classes(0);
    next.assign_leaves();
    load_tables(next);
    commit(EXPECT_OKAY);
    send(with_handle(first));
    idle(1);
    send(with_handle(second));
    idle(1);
    stream(next, 120, 2, 2, 10);
    drain(4000);
    check_status_quiet();
    rule_commit_at_once(next, second);
  endtask

  // A commit right behind a rule write request executes while the write waits, and leaves
  // rules_dirty set, so no header allocates until a commit after the write (C10, T4). A
  // request right behind headers of new flows lets those before it allocate, and their
  // misses are scanned against the rules from before it (C11).
  task automatic rule_commit_at_once(acl_plan plan, header_t second);
    acl_plan next;
    rule_t added;
    logic [31:0] bounds[8];
    logic [1:0] response;
    bit responded;
    logic [31:0] status;
    longint handshake;
    longint completed;
    header_t flows[$];
    bounds = '{second.src_addr, second.src_addr, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, 0,
               32'hFFFF_FFFF};
    added = make_rule(bounds, 1'b1, 8'h44, 8'h00, 8'h00);
    for (int w = 0; w < 9; w++)
      sw_write(16'(ADDR_RULE_DATA + 4 * w), added[w]);
    quiet();
    axi_write(ADDR_RULE_CMD, 32'd4, 4'hF, response, responded);
    if (!responded || response !== RESP_OKAY)
      fail($sformatf("cycle %0d: RULE_CMD refused with no write waiting", cycle));
    else
      apply_write(ADDR_RULE_CMD, 32'd4);
    commit(EXPECT_OKAY);
    wait_board();
    read_status(status, handshake, completed);
    stream(plan, 40, 2, 2, 50);
    drain(2000);
    check_status_quiet();
    wait_rule_idle();
    // classes that follow the new rule, then a commit after the write
    next = same_rules(plan, 0);
    next.rules[4] = added;
    next.assign_classes(0);
    next.assign_leaves();
    load_tables(next);
    commit(EXPECT_OKAY);
    stream(next, 100, 2, 2, 10);
    drain(4000);
    check_status_quiet();
    // a rule that would change the first match of the new flows, requested among them
    bounds = '{next.values[0][2], next.values[0][2], 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, 0,
               32'hFFFF_FFFF};
    added = make_rule(bounds, 1'b1, 8'h33, 8'h00, 8'h00);
    for (int w = 0; w < 9; w++)
      sw_write(16'(ADDR_RULE_DATA + 4 * w), added[w]);
    for (int i = 0; i < 10; i++) begin
      header_t header;
      header = next.random_header();
      header.src_addr = next.values[0][2];
      flows.push_back(header);
    end
    quiet();
    fork
      send_list(flows, 2);
      begin
        idle(7);
        axi_write(ADDR_RULE_CMD, 32'd3, 4'hF, response, responded);
        if (!responded || response !== RESP_OKAY)
          fail($sformatf("cycle %0d: RULE_CMD refused with no write waiting", cycle));
        else
          apply_write(ADDR_RULE_CMD, 32'd3);
        read_status(status, handshake, completed);
      end
    join
    drain(4000);
    wait_rule_idle();
    check_status_quiet();
  endtask

  // Every protocol value, in a plan where the three low protocol bits pick the rule and so the
  // class. A wrong class read for any value gives the key of another class, which a header of
  // that class has already filled with its own rule.
  function automatic acl_plan protocol_plan();
    acl_plan plan;
    int_queue_t order;
    plan = new(random);
    plan.make_universe(1, 1, 0);
    order = random.permutation(8);
    for (int high = 0; high < 32; high++)
      foreach (order[k])
        plan.protocols.push_back(8'(high * 8 + order[k]));
    foreach (plan.rule_defined[i])
      plan.rule_defined[i] = 0;
    for (int k = 0; k < 8; k++) begin
      logic [31:0] bounds[8];
      bounds = '{0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF};
      plan.rules[k] = make_rule(bounds, 1'b1, 8'(8'h60 + k), 8'h07, 8'(k));
      plan.rule_defined[k] = 1;
    end
    plan.rules[CATCH_ALL] = plan.random_rule(1'b1);
    plan.rule_defined[CATCH_ALL] = 1;
    plan.scan_limit = 8;
    plan.assign_classes(0);
    plan.assign_leaves();
    plan.flows.delete();
    foreach (plan.protocols[j]) begin
      header_t header;
      header = '0;
      header.src_addr = plan.values[0][0];
      header.dst_addr = plan.values[1][0];
      header.src_port = plan.values[2][0][15:0];
      header.dst_port = plan.values[3][0][15:0];
      header.protocol = plan.protocols[j];
      plan.flows.push_back(header);
    end
    return plan;
  endfunction

  // the protocol table of each bank in turn, with new class numbers for the second
  task automatic protocol_sweep();
    acl_plan plan;
    plan = protocol_plan();
    for (int round = 0; round < 2; round++) begin
      if (round > 0)
        plan.assign_classes(0);
      load_plan(plan, EXPECT_AUTO);
      send_list(plan.flows, 2);
      drain(4000);
      send_list(plan.flows, 2);
      drain(4000);
    end
    check_status_quiet();
  endtask

  task automatic run_directed();
    logic [31:0] vectors[0:6*8192-1];
    int index;
    bit previous_header;
    start_run(12);
    foreach (vectors[i])
      vectors[i] = 0;
    $readmemh("tests/cases/acl_directed.hex", vectors);
    index = 0;
    previous_header = 0;
    forever begin
      logic [31:0] op;
      op = vectors[index];
      if (op == 0)
        break;
      case (op)
        1: sw_write(vectors[index + 1][15:0], vectors[index + 2]);
        2: commit(EXPECT_OKAY);
        3: begin
          header_t header;
          header = {vectors[index + 1][23:0], vectors[index + 2], vectors[index + 3],
                    vectors[index + 4]};
          file_expectation[header.handle] = vectors[index + 5][15:0];
          next_handle = header.handle;
          if (previous_header)
            idle(1);
          send(with_handle(header));
        end
        4: idle(int'(vectors[index + 1]));
        5: drain(8000);
        default: begin
          fail($sformatf("vector file: unknown record %0d at word %0d", op, index));
          break;
        end
      endcase
      previous_header = op == 3;
      index += 6;
    end
    if (index == 0)
      fail("vector file tests/cases/acl_directed.hex is empty or missing");
    drain(8000);
    check_status_quiet();
    protocol_sweep();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed * 7919 + test_name.len());
    tables = new;
    board = new(tables);
    next_handle = random.word()[15:0];
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "merge": run_merge();
      "races": run_races();
      "commit": run_commit();
      "resets": run_resets();
      "axi": run_axi();
      "sensor": run_sensor();
      "overrun": run_overrun();
      "rules": run_rules();
      "directed": run_directed();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    idle(4);
    finish_run();
  end

endmodule
