--- a/tb/acl_classifier_tb.sv
+++ b/tb/acl_classifier_tb.sv
@@ -182,6 +182,30 @@
   logic [9:0] alarm_code_now[2] = '{10'h000, 10'h000};
   logic [9:0] alarm_threshold_now[2] = '{10'h000, 10'h3FF};
 
+  // STATUS alarm bits. The core serves a STATUS read in the third cycle after its address
+  // handshake. alarm_seen_unknown is set where an AXI reset may have cut a read before the
+  // core served it. It is a flag of its own, not an x, so that a two-state simulator keeps it.
+  localparam int STATUS_SERVE_DELAY = 3;
+  logic alarm_seen_expected = 1'b0;
+  bit alarm_seen_unknown = 1'b0;
+  bit status_served;
+  longint status_serve_cycles[$];
+  // {alarm_seen unknown, alarm_seen, alarm} of each read served
+  logic [3:0] status_alarm_expected[longint];
+  longint axi_reset_edge = -10;
+  logic [1:0] alarm_before = 2'b00;
+  longint alarm_rise_cycle[2] = '{-1, -1};
+  longint alarm_fall_cycle[2] = '{-1, -1};
+  int alarm_edges[2] = '{0, 0};
+
+  // STATUS read handshakes, as the ports show them
+  always @(posedge s_axi_aclk) begin
+    if (s_axi_aresetn !== 1'b1)
+      axi_reset_edge = cycle;
+    else if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1 && s_axi_araddr === ADDR_STATUS)
+      status_serve_cycles.push_back(cycle + STATUS_SERVE_DELAY);
+  end
+
   // per-cycle checks, on the values that the rising edge samples
   always @(posedge clk) begin
     result_t result;
@@ -315,6 +339,43 @@
         end
       end
 
+      // alarm edges at the port
+      for (int k = 0; k < 2; k++) begin
+        if (alarm[k] === 1'b1 && alarm_before[k] !== 1'b1) begin
+          alarm_rise_cycle[k] = cycle;
+          alarm_edges[k]++;
+        end
+        if (alarm[k] === 1'b0 && alarm_before[k] === 1'b1) begin
+          alarm_fall_cycle[k] = cycle;
+          alarm_edges[k]++;
+        end
+      end
+      alarm_before = alarm;
+
+      // Bits 7:5 of a STATUS read served in this cycle, then alarm_seen for the next one. The
+      // bench clears alarm_seen in the first cycle with rst_n low. No read can tell that from a
+      // later clear, because the reset flag rises at the edge that ends that cycle.
+      while (status_serve_cycles.size() > 0 && status_serve_cycles[0] < cycle)
+        void'(status_serve_cycles.pop_front());
+      status_served = status_serve_cycles.size() > 0 && status_serve_cycles[0] == cycle;
+      if (status_served) begin
+        void'(status_serve_cycles.pop_front());
+        status_alarm_expected[cycle] = {alarm_seen_unknown, alarm_seen_expected, alarm};
+      end
+      if (rst_n !== 1'b1) begin
+        alarm_seen_expected = 1'b0;
+        alarm_seen_unknown = 1'b0;
+      end else if (alarm !== 2'b00) begin
+        alarm_seen_expected = 1'b1;
+        alarm_seen_unknown = 1'b0;
+      end else if (status_served && axi_reset_edge > cycle - STATUS_SERVE_DELAY) begin
+        // a cut read may or may not have cleared it; a clear one stays clear
+        alarm_seen_unknown = alarm_seen_unknown || alarm_seen_expected === 1'b1;
+      end else if (status_served) begin
+        alarm_seen_expected = 1'b0;
+        alarm_seen_unknown = 1'b0;
+      end
+
       board.process(cycle);
 
       if (error_count >= ERROR_STOP)
@@ -454,8 +515,31 @@
     if (core_address(address))
       core_requests++;
     u_axi.read(address, data, response, responded, handshake, completed);
+    if (address == ADDR_STATUS && responded)
+      check_status_alarm(data, response, handshake);
   endtask
 
+  // bits 7:5 of a STATUS read against alarm in the cycle in which the core served it
+  function automatic void check_status_alarm(logic [31:0] status, logic [1:0] response,
+                                             longint handshake);
+    longint served;
+    logic [3:0] expected;
+    served = handshake + STATUS_SERVE_DELAY;
+    if (!status_alarm_expected.exists(served)) begin
+      board.bench_error($sformatf("no STATUS read handshake seen at the ports in cycle %0d",
+                                  handshake));
+      return;
+    end
+    expected = status_alarm_expected[served];
+    status_alarm_expected.delete(served);
+    if (response !== RESP_OKAY)
+      return;
+    if (status[6:5] !== expected[1:0] || (!expected[3] && status[7] !== expected[2]))
+      fail($sformatf("cycle %0d: STATUS %08h served in cycle %0d: alarm_seen %b, temp_alarm %b, droop_alarm %b, expected %s, %b, %b",
+                     cycle, status, served, status[7], status[6], status[5],
+                     expected[3] ? "either" : (expected[2] ? "1" : "0"), expected[1], expected[0]));
+  endfunction
+
   task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                               logic [1:0] expected);
     logic [1:0] response;
@@ -2209,6 +2293,274 @@
     run_hysteresis();
   endtask
 
+  // A STATUS read, with bits 7:5 held to the expected value where mask is set. The simulator
+  // copies a task into every place that calls it, so the status run calls each of its tasks
+  // from one place, in loops, to keep the bench quick to build.
+  task automatic status_expect(logic [2:0] expected, logic [2:0] mask, string what,
+                               output logic [2:0] bits, output longint served);
+    logic [31:0] status;
+    longint handshake;
+    longint completed;
+    read_status(status, handshake, completed);
+    bits = status[7:5];
+    served = handshake + STATUS_SERVE_DELAY;
+    if ((bits & mask) !== (expected & mask))
+      fail($sformatf("cycle %0d: STATUS bits 7:5 %b %s, expected %b", cycle, bits, what,
+                     expected));
+  endtask
+
+  // One channel's code, or both, one code at a time from outside the band across it and back,
+  // with two STATUS reads after each step. The first read shows whether an alarm was high since
+  // the last read, the second whether one is high now.
+  task automatic status_walk(logic [9:0] droop_threshold, logic [9:0] temp_threshold,
+                             logic [1:0] channels);
+    logic [2:0] bits;
+    longint served;
+    alarm_write_thresholds(droop_threshold, temp_threshold);
+    for (int i = 0; i <= 22; i++) begin
+      int offset;
+      logic [1:0] previous;
+      offset = i <= 11 ? 9 - i : i - 13;
+      previous = alarm_expected;
+      alarm_code_step(channels[0] ? 10'(int'(droop_threshold) + offset) : 10'h3F0,
+                      channels[1] ? 10'(int'(temp_threshold) - offset) : 10'h010);
+      for (int read = 0; read < 2; read++)
+        status_expect({alarm_expected != 2'b00 || (read == 0 && previous != 2'b00), alarm_expected},
+                      3'b111, $sformatf("on read %0d after code step %0d", read + 1, i), bits,
+                      served);
+    end
+  endtask
+
+  // reads and writes of other registers, and STATUS writes, leave alarm_seen set
+  task automatic status_other_accesses();
+    logic [15:0] reads[$] = '{ADDR_ID, ADDR_OVERRUN, ADDR_SENSOR_CODE, 16'(ADDR_SENSOR_CODE + 4),
+                              16'(ADDR_SENSOR_CODE + 8), 16'(ADDR_SENSOR_CODE + 12),
+                              ADDR_DROOP_THRESHOLD, ADDR_TEMP_THRESHOLD};
+    logic [15:0] writes[$] = '{ADDR_TEMP_THRESHOLD, ADDR_STATUS, ADDR_STATUS};
+    logic [31:0] write_data[$] = '{32'h200, 32'hFFFF_FFFF, 32'h0};
+    logic [2:0] bits;
+    longint served;
+    alarm_write_thresholds(10'h200, 10'h200);
+    for (int i = 0; i < 2; i++)
+      alarm_code_step(i == 0 ? 10'h100 : 10'h300, 10'h100);
+    foreach (reads[i]) begin
+      logic [31:0] value;
+      if (reads[i] == ADDR_ID)
+        value = ID_VALUE;
+      else if (reads[i] == ADDR_OVERRUN)
+        value = 32'(overrun_expected);
+      else if (reads[i] >= ADDR_DROOP_THRESHOLD)
+        value = 32'h200;
+      else
+        value = {15'h0, 1'b1, 6'h0, sensor_stimulus_pkg::code[reads[i][3:2]]};
+      read_expect(reads[i], RESP_OKAY, value);
+    end
+    foreach (writes[i])
+      write_expect(writes[i], write_data[i], 4'hF, writes[i] == ADDR_STATUS ? RESP_SLVERR : RESP_OKAY);
+    for (int read = 0; read < 2; read++)
+      status_expect(read == 0 ? 3'b100 : 3'b000, 3'b111,
+                    read == 0 ? "after accesses to other registers" : "on the next read", bits,
+                    served);
+  endtask
+
+  // An AXI reset alone keeps alarm_seen, and a STATUS read in the first AXI cycle after it
+  // shows the bit. A read that an AXI reset cuts before its response is either served or not,
+  // so the next read may show the bit or not.
+  task automatic status_axi_reset_case(int delay);
+    logic [31:0] status;
+    logic [1:0] response;
+    bit responded;
+    longint handshake;
+    longint completed;
+    logic [2:0] bits;
+    longint served;
+    for (int cut = 0; cut < 2; cut++) begin
+      for (int i = 0; i < 2; i++)
+        alarm_code_step(i == 0 ? 10'h100 : 10'h300, 10'h100);
+      fork
+        if (cut)
+          axi_read(ADDR_STATUS, status, response, responded, handshake, completed);
+        begin
+          if (cut) begin
+            @(u_axi.read_handshake);
+            idle(delay);
+          end else begin
+            @(posedge s_axi_aclk);
+          end
+          aresetn_request = 1'b0;
+        end
+      join
+      tables.axi_reset();
+      repeat (6) @(posedge s_axi_aclk);
+      aresetn_request = 1'b1;
+      u_axi.expect_first_cycle = !cut;
+      for (int read = 0; read < 2; read++)
+        status_expect(read == 0 ? 3'b100 : 3'b000, read == 0 && cut ? 3'b011 : 3'b111,
+                      $sformatf("on read %0d after an AXI reset", read + 1), bits, served);
+    end
+  endtask
+
+  // A core reset while alarm_seen is set, with both alarms held high or both low again. A read
+  // in the first cycle after the reset is refused or shows nothing, and the bits come back
+  // only with the alarms.
+  task automatic status_reset_case(int phase, bit held);
+    logic [9:0] codes[4];
+    logic [31:0] status;
+    logic [1:0] response;
+    bit responded;
+    longint handshake;
+    longint completed;
+    logic [2:0] bits;
+    longint served;
+    for (int i = 0; i < (held ? 1 : 2); i++)
+      alarm_code_step(i == 0 ? 10'h100 : 10'h300, i == 0 ? 10'h300 : 10'h100);
+    codes = '{alarm_code_now[0], alarm_code_now[1], sensor_stimulus_pkg::code[2],
+              sensor_stimulus_pkg::code[3]};
+    rst_request = 1'b0;
+    idle(6);
+    align(phase);
+    rst_request = 1'b1;
+    axi_read(ADDR_STATUS, status, response, responded, handshake, completed);
+    if (!responded || (response === RESP_OKAY && status[7:5] !== 3'b000))
+      fail($sformatf("cycle %0d: STATUS read in the first cycle after a core reset: response %0b, bits 7:5 %b",
+                     cycle, responded ? response : 2'bxx, status[7:5]));
+    for (int i = 0; i < 2; i++)
+      write_expect(i == 0 ? ADDR_DROOP_THRESHOLD : ADDR_TEMP_THRESHOLD, 32'h200, 4'hF, RESP_OKAY);
+    status_expect(3'b000, 3'b111, "after a core reset, before the first codes", bits, served);
+    alarm_expect_change(alarm_of(2'b00, codes[0], codes[1], 10'h200, 10'h200));
+    wait_codes(codes);
+    alarm_settled();
+    for (int read = 0; read < 2; read++)
+      status_expect({held, held, held}, 3'b111,
+                    $sformatf("on read %0d once the codes are back", read + 1), bits, served);
+  endtask
+
+  // where the sweeps served their reads: [bit][0 rise, 1 fall][cycles from the edge + 3]
+  int sweep_reached[2][2][8];
+
+  // A STATUS read and the one right behind it around each edge of alarm[k], the first served
+  // from three cycles before the edge to four after it, a cycle further on each rise and fall.
+  // The code of channel k changes right after each edge and the channel is refreshed every
+  // 320 cycles, so each edge comes exactly 320 cycles after the one before it. A read called
+  // six cycles ahead has its handshake three or four cycles later, as the AXI clock's phase
+  // decides.
+  task automatic status_edge_sweep();
+    logic [9:0] quiet_code[2] = '{10'h300, 10'h100};
+    logic [9:0] loud_code[2] = '{10'h100, 10'h300};
+    logic [2:0] bits[2];
+    longint served[2];
+    logic [2:0] expected[2];
+    alarm_code_step(quiet_code[0], quiet_code[1]);
+    status_expect(3'b000, 3'b011, "before the sweep", bits[0], served[0]);
+    for (int k = 0; k < 2; k++) begin
+      logic [1:0] mask;
+      longint last_edge;
+      mask = 2'(1 << k);
+      last_edge = -1;
+      sensor_stimulus_pkg::code[k] = loud_code[k];
+      // the first rise gives the phase of the channel's refresh, and the last fall ends it
+      for (int step = 0; step < 16; step++) begin
+        bit rising;
+        bit probe;
+        int edges;
+        longint next_edge;
+        longint reference;
+        string edge_name;
+        rising = step % 2 == 0;
+        edge_name = rising ? "first" : "last";
+        probe = step > 0 && step < 15;
+        next_edge = last_edge + 320;
+        reference = rising ? next_edge : next_edge - 1;
+        alarm_expect_change(rising ? alarm_expected | mask : alarm_expected & ~mask);
+        edges = alarm_edges[k];
+        if (probe) begin
+          while (cycle < reference + (step - 1) / 2 - 3 - 6)
+            @(posedge clk);
+          for (int read = 0; read < 2; read++)
+            status_expect(3'b000, 3'b000, "", bits[read], served[read]);
+        end
+        if (step == 0) begin
+          for (int waited = 0; alarm_edges[k] == edges && waited < 1000; waited++)
+            @(posedge clk);
+          next_edge = alarm_rise_cycle[k];
+        end
+        while (cycle <= next_edge + 1)
+          @(posedge clk);
+        if (alarm_edges[k] != edges + 1
+            || (rising ? alarm_rise_cycle[k] : alarm_fall_cycle[k]) != next_edge)
+          fail($sformatf("cycle %0d: alarm[%0d] %s in cycle %0d, expected %0d, one refresh after its last edge",
+                         cycle, k, rising ? "rose" : "fell",
+                         rising ? alarm_rise_cycle[k] : alarm_fall_cycle[k], next_edge));
+        last_edge = next_edge;
+        sensor_stimulus_pkg::code[k] = rising || step == 15 ? quiet_code[k] : loud_code[k];
+        alarm_code_now[k] = rising ? loud_code[k] : quiet_code[k];
+        alarm_settled();
+
+        // reference is the first cycle with the alarm high, or the last one
+        if (probe) begin
+          for (int read = 0; read < 2; read++)
+            if (rising)
+              expected[read] = {served[read] > reference,
+                                served[read] >= reference ? mask : 2'b00};
+            else
+              expected[read] = {read == 0 || served[0] <= reference,
+                                served[read] <= reference ? mask : 2'b00};
+          if (bits[0] !== expected[0] || bits[1] !== expected[1])
+            fail($sformatf("cycle %0d: STATUS bits 7:5 %b and %b served %0d and %0d cycles from the %s cycle with alarm[%0d] high, expected %b and %b",
+                           cycle, bits[0], bits[1], served[0] - reference,
+                           served[1] - reference, edge_name, k, expected[0], expected[1]));
+          if (served[0] - reference >= -3 && served[0] - reference <= 4)
+            sweep_reached[k][rising ? 0 : 1][served[0] - reference + 3]++;
+        end
+      end
+    end
+  endtask
+
+  task automatic run_status();
+    logic [9:0] codes[4];
+    logic [2:0] bits;
+    longint served;
+    codes = '{10'h300, 10'h100, 10'h155, 10'h2AA};
+    set_codes(codes[0], codes[1], codes[2], codes[3]);
+    start_run(12);
+    alarm_check_from = cycle;
+
+    // identity, and STATUS out of reset and with the first codes in
+    for (int i = 0; i < 2; i++) begin
+      read_expect(ADDR_ID, RESP_OKAY, ID_VALUE);
+      if (i == 0)
+        write_expect(ADDR_ID, 32'h0, 4'hF, RESP_SLVERR);
+      else
+        wait_codes(codes);
+      status_expect(3'b000, 3'b111, i == 0 ? "out of reset" : "with the first codes in", bits,
+                    served);
+    end
+
+    // each alarm bit alone through its band, the first with slow response ready, then both
+    for (int walk = 0; walk < 3; walk++) begin
+      u_axi.response_delay_max = walk == 0 ? 2 : 0;
+      status_walk(10'h180, 10'h280, 2'(walk + 1));
+    end
+
+    status_other_accesses();
+    for (int delay = 0; delay < 4; delay++)
+      status_axi_reset_case(delay);
+
+    // A core reset released on each phase of the AXI clock puts the alarm edges on either
+    // phase, so the two sweeps together serve a read in every cycle around them.
+    for (int phase = 0; phase < 2; phase++) begin
+      status_reset_case(phase, phase == 0);
+      status_edge_sweep();
+    end
+    foreach (sweep_reached[k, e, i]) begin
+      string edge_name;
+      edge_name = e == 0 ? "first" : "last";
+      if (i >= 1 && i <= 5 && sweep_reached[k][e][i] == 0)
+        board.bench_error($sformatf("no STATUS read served %0d cycles from the %s cycle of alarm[%0d] high",
+                                    i - 3, edge_name, k));
+    end
+  endtask
+
   task automatic run_overrun();
     acl_plan plan;
     start_run(12);
@@ -2538,6 +2890,7 @@
       "resets": run_resets();
       "axi": run_axi();
       "sensor": run_sensor();
+      "status": run_status();
       "overrun": run_overrun();
       "rules": run_rules();
       "directed": run_directed();
--- a/tb/acl_model_pkg.sv
+++ b/tb/acl_model_pkg.sv
@@ -810,11 +810,12 @@
     endfunction
 
     // STATUS read with no header in flight; pending and the busy bits are bounded by what
-    // must and what may have been in use when the core sampled them
+    // must and what may have been in use when the core sampled them. Bits 7:5 are judged by
+    // the bench top, which sees the alarm port.
     function void check_status(logic [31:0] status, longint handshake, longint completed);
       acl_model survivors[$];
       string expectation;
-      if (status[31:13] !== 0 || status[7:5] !== 0)
+      if (status[31:13] !== 0)
         fail($sformatf("cycle %0d: STATUS %08h has reserved bits set", completed, status));
       catch_up();
       foreach (hypotheses[h]) begin
@@ -894,7 +895,7 @@
 
     // active_bank, live and rules_dirty follow from the responses alone
     function void check_status_control(logic [31:0] status, longint completed);
-      if (status[31:13] !== 0 || status[7:5] !== 0)
+      if (status[31:13] !== 0)
         fail($sformatf("cycle %0d: STATUS %08h has reserved bits set", completed, status));
       if (rule_write_outstanding && rule_write_waits(completed)
           && status[STATUS_RULE_BUSY] !== 1'b1)
--- a/tb/acl_ref_pkg.sv
+++ b/tb/acl_ref_pkg.sv
@@ -10,7 +10,7 @@
   localparam int RESULT_LATENCY = 15;
   localparam int LATENCY_BOUND = 18;
   localparam logic [31:0] NO_BOUNDARY = 32'hFFFF_FFFF;
-  localparam logic [31:0] ID_VALUE = 32'hAC1C_0001;
+  localparam logic [31:0] ID_VALUE = 32'hAC1C_0002;
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_STATUS = 16'h0004;
@@ -39,6 +39,9 @@
   localparam int STATUS_COMMIT_BUSY = 2;
   localparam int STATUS_RULE_BUSY = 3;
   localparam int STATUS_RULES_DIRTY = 4;
+  localparam int STATUS_DROOP_ALARM = 5;
+  localparam int STATUS_TEMP_ALARM = 6;
+  localparam int STATUS_ALARM_SEEN = 7;
 
   typedef struct packed {
     logic [31:0] src_addr;
