--- a/tb/acl_classifier_tb.sv
+++ b/tb/acl_classifier_tb.sv
@@ -2871,6 +2871,242 @@
     protocol_sweep();
   endtask
 
+  // Rules 0 to 15 match protocols 0 to 15 and nothing else, so a header of protocol 200 is
+  // scanned through every rule, for about 260 cycles.
+  localparam logic [7:0] SCANNED_PROTOCOL = 8'd200;
+  localparam logic [7:0] RESET_RULE = 8'd3;
+  localparam logic [7:0] OLD_ACTION = 8'h2A;
+  localparam logic [7:0] NEW_ACTION = 8'h05;
+  localparam int RULE_REQUEST_LEAD = 21;
+  localparam int RULE_RESET_LEAD = 47;
+  localparam int RULE_WAITING = 0;
+  localparam int RULE_AT_EDGE = 1;
+  localparam int RULE_CUT = 2;
+  localparam int RULE_NONE = 3;
+
+  function automatic acl_plan rule_reset_plan();
+    acl_plan plan;
+    logic [31:0] bounds[8] = '{0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF, 0,
+                               32'hFFFF_FFFF};
+    plan = new(random);
+    plan.make_universe(4, 3, 0);
+    plan.protocols = '{8'd0, RESET_RULE, 8'd9, SCANNED_PROTOCOL};
+    foreach (plan.rules[i]) begin
+      plan.rules[i] = '0;
+      plan.rule_defined[i] = 1;
+    end
+    for (int i = 0; i < 16; i++)
+      plan.rules[i] = make_rule(bounds, 1'b1, i == RESET_RULE ? OLD_ACTION : 8'(8'h10 + i), 8'hFF,
+                                8'(i));
+    plan.rules[CATCH_ALL] = plan.match_all_rule(8'hEE);
+    plan.scan_limit = CATCH_ALL;
+    plan.assign_classes(0);
+    plan.assign_leaves();
+    plan.make_flows(8);
+    return plan;
+  endfunction
+
+  task automatic write_rule(logic [7:0] index, rule_t rule);
+    for (int w = 0; w < 9; w++)
+      sw_write(16'(ADDR_RULE_DATA + 4 * w), rule[w]);
+    sw_write(ADDR_RULE_CMD, 32'(index));
+  endtask
+
+  // a header of the given protocol, sent after a commit, allocates a miss whose resolution
+  // must name the rule and action
+  task automatic expect_resolution(acl_plan plan, logic [7:0] protocol, logic [7:0] rule,
+                                   logic [7:0] action, string what);
+    header_t header;
+    result_t result;
+    resolution_t resolution;
+    bit found;
+    header = plan.random_header();
+    header.protocol = protocol;
+    header = with_handle(header);
+    send(header);
+    found = 0;
+    for (int waited = 0; waited <= LATENCY_BOUND && !found; waited++) begin
+      @(posedge clk);
+      result = res_data;
+      found = res_valid === 1'b1 && result.handle === header.handle;
+    end
+    if (!found || result.hit !== 1'b0 || result.rule !== 8'd0 || result.action !== 8'd1) begin
+      fail($sformatf("cycle %0d: %s: header of protocol %0d got %s, expected a miss with an ID",
+                     cycle, what, protocol, found ? result_text(result) : "no result"));
+      return;
+    end
+    found = 0;
+    for (int waited = 0; waited < 2000 && !found; waited++) begin
+      @(posedge clk);
+      resolution = mres_data;
+      found = mres_valid === 1'b1 && resolution.miss_id === result.miss_id;
+    end
+    if (!found)
+      fail($sformatf("cycle %0d: %s: no resolution of miss id %0d", cycle, what, result.miss_id));
+    else if (resolution.rule !== rule || resolution.action !== action)
+      fail($sformatf("cycle %0d: %s: resolution of miss id %0d names rule %0d action %02h, expected rule %0d action %02h",
+                     cycle, what, resolution.miss_id, resolution.rule, resolution.action, rule,
+                     action));
+  endtask
+
+  // A core reset of the given length falls while a miss is scanned. With RULE_WAITING a
+  // RULE_CMD taken with OKAY is still waiting for that miss, and with RULE_AT_EDGE the core
+  // performs it at the edge that first samples rst_n low, which answers SLVERR. Either write
+  // must be in the rule table after the reset. With RULE_CUT rst_n is first sampled low one
+  // cycle before the core would perform the command, and with RULE_NONE there is no command.
+  // Both must leave the table as it was. The core still takes the cut command's index and
+  // data in that cycle, so a reset that writes the table whether or not a write waits puts the
+  // new rule in.
+  task automatic rule_reset_case(acl_plan plan, int length, int kind);
+    rule_t old_rule;
+    rule_t new_rule;
+    header_t scanned;
+    logic [1:0] response;
+    bit responded;
+    logic [31:0] status;
+    logic [31:0] expected;
+    longint handshake;
+    longint completed;
+    longint start;
+    longint request;
+    longint served;
+    longint commit_cycle;
+    bit resolved;
+    string what;
+    string timeline;
+    case (kind)
+      RULE_WAITING: what = "rule write waiting";
+      RULE_AT_EDGE: what = "rule write at the reset edge";
+      RULE_CUT: what = "rule write cut by the reset";
+      default: what = "no rule write";
+    endcase
+    what = $sformatf("%s, %0d-cycle core reset", what, length);
+
+    // rule 3 with the old action, committed, and the new one staged
+    old_rule = plan.rules[RESET_RULE];
+    new_rule = old_rule;
+    new_rule[8][23:16] = NEW_ACTION;
+    if (tables.rules.rules[RESET_RULE] != old_rule) begin
+      write_rule(RESET_RULE, old_rule);
+      commit(EXPECT_AUTO);
+    end
+    if (kind != RULE_NONE)
+      for (int w = 0; w < 9; w++)
+        sw_write(16'(ADDR_RULE_DATA + 4 * w), new_rule[w]);
+    quiet();
+    scanned = plan.random_header();
+    scanned.protocol = SCANNED_PROTOCOL;
+    align(0);
+
+    request = -1;
+    served = -1;
+    resolved = 0;
+    fork
+      send(with_handle(scanned));
+      if (kind != RULE_NONE) begin
+        idle(RULE_REQUEST_LEAD);
+        fork
+          axi_write(ADDR_RULE_CMD, 32'(RESET_RULE), 4'hF, response, responded);
+          if (kind != RULE_WAITING) begin
+            // the core performs the command in the third cycle after the handshake
+            @(u_axi.write_handshake);
+            idle(kind == RULE_AT_EDGE ? STATUS_SERVE_DELAY - 1 : STATUS_SERVE_DELAY - 2);
+            rst_request = 1'b0;
+            repeat (length) @(posedge clk);
+            rst_request = 1'b1;
+          end
+        join
+        request = u_axi.last_write_handshake;
+        if (!responded || response !== (kind == RULE_WAITING ? RESP_OKAY : RESP_SLVERR))
+          fail($sformatf("cycle %0d: %s: RULE_CMD response %0b, expected %0b", cycle, what,
+                         responded ? response : 2'bxx, kind == RULE_WAITING ? RESP_OKAY : RESP_SLVERR));
+        // the table holds the rule from here on, so the next commit's snapshot has it
+        if (kind != RULE_CUT)
+          apply_write(ADDR_RULE_CMD, 32'(RESET_RULE));
+        if (kind == RULE_WAITING) begin
+          read_status(status, handshake, completed);
+          served = handshake + STATUS_SERVE_DELAY;
+          expected = {19'h0, 5'd1, 3'b000, 1'b1, 1'b1, 1'b0, 1'b1, board.bank_now};
+          if (status !== expected)
+            fail($sformatf("cycle %0d: %s: STATUS %08h while the rule write waits, expected %08h",
+                           cycle, what, status, expected));
+        end
+      end
+      if (kind == RULE_WAITING || kind == RULE_NONE) begin
+        @(posedge clk);
+        idle(RULE_RESET_LEAD - 1);
+        rst_request = 1'b0;
+        repeat (length) @(posedge clk);
+        rst_request = 1'b1;
+      end
+      begin
+        @(posedge clk);
+        while (rst_n === 1'b1) begin
+          @(posedge clk);
+          resolved |= mres_valid === 1'b1;
+        end
+      end
+    join
+    idle(2);
+    start = board.records[board.records.size() - 1].accepted;
+
+    // the reset must fall on the waiting write and the scan, and last as long as asked
+    if (resolved || reset_started <= start + ALLOCATE_STAGE)
+      board.bench_error($sformatf("%s: the reset at cycle %0d did not meet the scan of the header from cycle %0d",
+                                  what, reset_started, start));
+    if (kind != RULE_NONE && request >= reset_started)
+      board.bench_error($sformatf("%s: RULE_CMD handshake at cycle %0d, after the reset at cycle %0d",
+                                  what, request, reset_started));
+    if (kind == RULE_WAITING && served >= reset_started)
+      board.bench_error($sformatf("%s: STATUS served at cycle %0d, after the reset at cycle %0d",
+                                  what, served, reset_started));
+    if ((kind == RULE_AT_EDGE && reset_started != request + STATUS_SERVE_DELAY)
+        || (kind == RULE_CUT && reset_started != request + STATUS_SERVE_DELAY - 1))
+      board.bench_error($sformatf("%s: rst_n first sampled low at cycle %0d, RULE_CMD handshake at cycle %0d",
+                                  what, reset_started, request));
+    if (reset_released - reset_started != length)
+      board.bench_error($sformatf("%s: rst_n low from cycle %0d to %0d", what, reset_started,
+                                  reset_released));
+
+    idle(6);
+    read_status(status, handshake, completed);
+    if (status !== 32'h0)
+      fail($sformatf("cycle %0d: %s: STATUS %08h after the reset, expected 00000000", cycle, what,
+                     status));
+    commit(EXPECT_OKAY);
+    commit_cycle = u_axi.last_write_handshake;
+    expect_resolution(plan, RESET_RULE, RESET_RULE,
+                      kind == RULE_WAITING || kind == RULE_AT_EDGE ? NEW_ACTION : OLD_ACTION, what);
+    expect_resolution(plan, 8'd0, 8'd0, plan.rules[0][8][23:16], what);
+    timeline = $sformatf("%s: header in cycle %0d", what, start);
+    if (kind != RULE_NONE)
+      timeline = {timeline, $sformatf(", RULE_CMD handshake +%0d", request - start)};
+    if (kind == RULE_WAITING)
+      timeline = {timeline, $sformatf(", STATUS served +%0d", served - start)};
+    $display("%s, rst_n low +%0d to +%0d, COMMIT handshake +%0d", timeline, reset_started - start,
+             reset_released - 1 - start, commit_cycle - start);
+    drain();
+  endtask
+
+  task automatic run_rule_reset();
+    start_run(12);
+    rule_reset_cases();
+  endtask
+
+  task automatic rule_reset_cases();
+    acl_plan plan;
+    plan = rule_reset_plan();
+    load_plan(plan, EXPECT_OKAY);
+    load_tables(plan);
+    for (int length = 1; length <= 3; length++) begin
+      rule_reset_case(plan, length, RULE_WAITING);
+      rule_reset_case(plan, length, RULE_NONE);
+    end
+    rule_reset_case(plan, 1, RULE_AT_EDGE);
+    rule_reset_case(plan, 1, RULE_CUT);
+    check_status_quiet();
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -2887,13 +3123,18 @@
       "merge": run_merge();
       "races": run_races();
       "commit": run_commit();
-      "resets": run_resets();
+      "resets": begin
+        run_resets();
+        // rule writes across a core reset, in the same run
+        rule_reset_cases();
+      end
       "axi": run_axi();
       "sensor": run_sensor();
       "status": run_status();
       "overrun": run_overrun();
       "rules": run_rules();
       "directed": run_directed();
+      "rule_reset": run_rule_reset();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     idle(4);
