--- a/tb/acl_classifier_tb.sv
+++ b/tb/acl_classifier_tb.sv
@@ -176,6 +176,11 @@
   logic [1:0] alarm_expected = 2'b00;
   longint alarm_check_from = 1;
   longint alarm_zero_until[2] = '{-1, -1};
+  // a change on its way may move each alarm bit once, to alarm_target
+  logic [1:0] alarm_target = 2'b00;
+  logic [1:0] alarm_moving = 2'b00;
+  logic [9:0] alarm_code_now[2] = '{10'h000, 10'h000};
+  logic [9:0] alarm_threshold_now[2] = '{10'h000, 10'h3FF};
 
   // per-cycle checks, on the values that the rising edge samples
   always @(posedge clk) begin
@@ -263,6 +268,10 @@
         judging = 1;
         in_core_reset = 1;
         alarm_zero_until = '{cycle + FIRST_CODE_CYCLE, cycle + FIRST_CODE_CYCLE + CODE_SPACING};
+        alarm_expected = 2'b00;
+        alarm_moving = 2'b00;
+        alarm_code_now = '{10'h000, 10'h000};
+        alarm_threshold_now = '{10'h000, 10'h3FF};
         accepted_last = 0;
       end else begin
         if (in_core_reset) begin
@@ -294,9 +303,15 @@
             fail($sformatf("cycle %0d: alarm[%0d] high before its channel has a code since the core reset",
                            cycle, k));
           else if (alarm_check_from >= 0 && cycle >= alarm_check_from
-                   && cycle > alarm_zero_until[k] && alarm[k] !== alarm_expected[k])
-            fail($sformatf("cycle %0d: alarm[%0d] %b, expected %b", cycle, k, alarm[k],
-                           alarm_expected[k]));
+                   && cycle > alarm_zero_until[k]) begin
+            if (alarm_moving[k] && alarm[k] === alarm_target[k]) begin
+              alarm_expected[k] = alarm_target[k];
+              alarm_moving[k] = 1'b0;
+            end
+            if (alarm[k] !== alarm_expected[k])
+              fail($sformatf("cycle %0d: alarm[%0d] %b, expected %b", cycle, k, alarm[k],
+                             alarm_expected[k]));
+          end
         end
       end
 
@@ -418,6 +433,12 @@
     if (core_address(address))
       core_requests++;
     u_axi.write(address, data, strobe, response, responded, handshake, completed);
+    if (responded && response === RESP_OKAY && strobe == 4'hF) begin
+      if (address == ADDR_DROOP_THRESHOLD)
+        alarm_threshold_now[0] = data[9:0];
+      if (address == ADDR_TEMP_THRESHOLD)
+        alarm_threshold_now[1] = data[9:0];
+    end
     if (tracked) begin
       if (!responded)
         board.close_window(window, WINDOW_UNKNOWN, handshake, cycle + 12);
@@ -1941,9 +1962,11 @@
     stream(plan, 300, 2, 3, 10);
     drain();
     check_status_quiet();
+    // The codes are all 0, so the droop alarm that the last threshold set holds with a
+    // threshold of 0.
     write_expect(ADDR_DROOP_THRESHOLD, 32'h0, 4'hF, RESP_OKAY);
     idle(4);
-    alarm_expected = 2'b00;
+    alarm_expected = 2'b01;
     alarm_check_from = cycle;
     stream(plan, 40, 2, 3, 10);
     wait_results();
@@ -1958,8 +1981,8 @@
   endtask
 
   // wait until every channel's register shows the code that the sensor now returns
-  task automatic wait_codes(logic [9:0] codes[4]);
-    for (int ch = 0; ch < 4; ch++) begin
+  task automatic wait_codes(logic [9:0] codes[4], int channels = 4);
+    for (int ch = 0; ch < channels; ch++) begin
       int polls;
       logic [31:0] data;
       logic [1:0] response;
@@ -1972,8 +1995,11 @@
           fail($sformatf("cycle %0d: SENSOR_CODE%0d read refused", cycle, ch));
         if (data[31:17] !== 0 || data[15:10] !== 0)
           fail($sformatf("cycle %0d: SENSOR_CODE%0d %08h has reserved bits set", cycle, ch, data));
-        if (data[16] === 1'b1 && data[9:0] === codes[ch])
+        if (data[16] === 1'b1 && data[9:0] === codes[ch]) begin
+          if (ch < 2)
+            alarm_code_now[ch] = codes[ch];
           break;
+        end
         idle(10);
       end
       if (polls == 400)
@@ -1981,26 +2007,154 @@
     end
   endtask
 
-  function automatic logic [1:0] alarm_of(logic [9:0] droop, logic [9:0] temperature,
-                                          logic [9:0] droop_threshold,
+  // the next alarm from the present one; a set alarm holds over a band of 8 codes
+  function automatic logic [1:0] alarm_of(logic [1:0] present, logic [9:0] droop,
+                                          logic [9:0] temperature, logic [9:0] droop_threshold,
                                           logic [9:0] temp_threshold);
-    return {temperature > temp_threshold, droop < droop_threshold};
+    int droop_limit;
+    int temp_limit;
+    droop_limit = present[0] ? int'(droop_threshold) + 8 : int'(droop_threshold);
+    temp_limit = present[1] ? int'(temp_threshold) - 8 : int'(temp_threshold);
+    return {int'(temperature) > temp_limit, int'(droop) < droop_limit};
   endfunction
 
-  // thresholds and codes as given; the alarm is then checked in every cycle
+  task automatic alarm_expect_change(logic [1:0] target);
+    alarm_target = target;
+    alarm_moving = 2'b11;
+  endtask
+
+  // the change has reached the compares; an alarm bit that should have moved and did not fails
+  task automatic alarm_settled();
+    idle(4);
+    for (int k = 0; k < 2; k++)
+      if (alarm_moving[k] && alarm_target[k] !== alarm_expected[k])
+        fail($sformatf("cycle %0d: alarm[%0d] still %b, expected %b", cycle, k, alarm_expected[k],
+                       alarm_target[k]));
+    alarm_expected = alarm_target;
+    alarm_moving = 2'b00;
+  endtask
+
+  task automatic alarm_write_thresholds(logic [9:0] droop_threshold, logic [9:0] temp_threshold);
+    alarm_expect_change(alarm_of(alarm_expected, alarm_code_now[0], alarm_code_now[1],
+                                 droop_threshold, temp_threshold));
+    write_expect(ADDR_DROOP_THRESHOLD, {22'h0, droop_threshold}, 4'hF, RESP_OKAY);
+    write_expect(ADDR_TEMP_THRESHOLD, {random.word()[31:10], temp_threshold}, 4'hF, RESP_OKAY);
+    alarm_settled();
+  endtask
+
+  task automatic alarm_code_step(logic [9:0] droop, logic [9:0] temperature);
+    logic [9:0] codes[4];
+    codes = '{droop, temperature, sensor_stimulus_pkg::code[2], sensor_stimulus_pkg::code[3]};
+    alarm_expect_change(alarm_of(alarm_expected, droop, temperature, alarm_threshold_now[0],
+                                 alarm_threshold_now[1]));
+    set_codes(codes[0], codes[1], codes[2], codes[3]);
+    wait_codes(codes, 2);
+    alarm_settled();
+  endtask
+
+  // Thresholds first, then codes. Each part moves an alarm bit at most once, while the order
+  // of a threshold write and a code arrival would decide the outcome inside the band.
   task automatic alarm_step(logic [9:0] codes[4], logic [9:0] droop_threshold,
                             logic [9:0] temp_threshold);
-    alarm_check_from = -1;
+    alarm_write_thresholds(droop_threshold, temp_threshold);
+    alarm_expect_change(alarm_of(alarm_expected, codes[0], codes[1], droop_threshold,
+                                 temp_threshold));
     set_codes(codes[0], codes[1], codes[2], codes[3]);
-    write_expect(ADDR_DROOP_THRESHOLD, {22'h0, droop_threshold}, 4'hF, RESP_OKAY);
-    write_expect(ADDR_TEMP_THRESHOLD, {random.word()[31:10], temp_threshold}, 4'hF, RESP_OKAY);
     wait_codes(codes);
-    idle(4);
-    alarm_expected = alarm_of(codes[0], codes[1], droop_threshold, temp_threshold);
-    alarm_check_from = cycle + 1;
+    alarm_settled();
     idle(300);
   endtask
 
+  // mid-range codes and then thresholds of 0 and 0x3FF clear both alarms
+  task automatic alarm_clear();
+    alarm_code_step(10'h200, 10'h200);
+    alarm_write_thresholds(10'h000, 10'h3FF);
+    if (alarm_expected !== 2'b00)
+      board.bench_error("alarms not cleared by mid-range codes and thresholds of 0 and 0x3FF");
+  endtask
+
+  // codes one at a time across each band and back, the droop code falling first and the
+  // temperature code rising first
+  task automatic hysteresis_walk(logic [9:0] droop_threshold, logic [9:0] temp_threshold);
+    alarm_clear();
+    alarm_code_step(10'(droop_threshold + 9), 10'(temp_threshold - 9));
+    alarm_write_thresholds(droop_threshold, temp_threshold);
+    for (int i = 1; i <= 22; i++) begin
+      int offset;
+      offset = i <= 11 ? 9 - i : i - 13;
+      alarm_code_step(10'(int'(droop_threshold) + offset), 10'(int'(temp_threshold) - offset));
+    end
+  endtask
+
+  // Set point and band edge at the ends of the code range. A code past the range is taken at
+  // the end of the range, where an alarm whose band edge lies outside it stays set.
+  task automatic hysteresis_edges(int threshold);
+    int offsets[5] = '{0, -1, 7, 8, 7};
+    alarm_clear();
+    alarm_code_step(10'(threshold), 10'(threshold));
+    alarm_write_thresholds(10'(threshold), 10'(threshold));
+    foreach (offsets[i]) begin
+      int droop;
+      int temperature;
+      droop = threshold + offsets[i];
+      temperature = threshold - offsets[i];
+      droop = droop < 0 ? 0 : droop > 1023 ? 1023 : droop;
+      temperature = temperature < 0 ? 0 : temperature > 1023 ? 1023 : temperature;
+      alarm_code_step(10'(droop), 10'(temperature));
+    end
+  endtask
+
+  // threshold writes while both alarms are set with their codes inside the band
+  task automatic hysteresis_threshold_writes();
+    alarm_clear();
+    alarm_write_thresholds(10'h200, 10'h100);
+    alarm_code_step(10'h1FF, 10'h101);
+    alarm_code_step(10'h205, 10'h0FB);
+    alarm_write_thresholds(10'h1FE, 10'h102);
+    alarm_write_thresholds(10'h1FD, 10'h103);
+    alarm_code_step(10'h1FC, 10'h104);
+    alarm_write_thresholds(10'h3FF, 10'h000);
+    alarm_code_step(10'h3FF, 10'h000);
+    alarm_write_thresholds(10'h3F0, 10'h00F);
+  endtask
+
+  // A core reset while both alarms are set inside their bands. Neither may come back on the
+  // same codes, and a threshold write in the first cycle after the reset either takes effect
+  // or is refused.
+  task automatic hysteresis_reset(int phase);
+    logic [9:0] codes[4];
+    logic [1:0] response;
+    bit responded;
+    alarm_clear();
+    alarm_write_thresholds(10'h200, 10'h100);
+    alarm_code_step(10'h1FF, 10'h101);
+    alarm_code_step(10'h204, 10'h0FC);
+    codes = '{10'h204, 10'h0FC, sensor_stimulus_pkg::code[2], sensor_stimulus_pkg::code[3]};
+    rst_request = 1'b0;
+    idle(6);
+    align(phase);
+    rst_request = 1'b1;
+    axi_write(ADDR_DROOP_THRESHOLD, 32'h205, 4'hF, response, responded);
+    read_expect(ADDR_DROOP_THRESHOLD, RESP_OKAY,
+                responded && response === RESP_OKAY ? 32'h205 : 32'h0);
+    alarm_expect_change(alarm_of(2'b00, codes[0], codes[1], alarm_threshold_now[0],
+                                 alarm_threshold_now[1]));
+    wait_codes(codes);
+    alarm_settled();
+    alarm_write_thresholds(10'h200, 10'h100);
+    idle(100);
+  endtask
+
+  task automatic run_hysteresis();
+    int edges[6] = '{0, 7, 8, 1015, 1016, 1023};
+    hysteresis_walk(10'h180, 10'h280);
+    foreach (edges[i])
+      hysteresis_edges(edges[i]);
+    hysteresis_threshold_writes();
+    for (int phase = 0; phase < 2; phase++)
+      hysteresis_reset(phase);
+  endtask
+
   task automatic run_sensor();
     logic [9:0] codes[4];
     logic [31:0] data;
@@ -2052,6 +2206,7 @@
     alarm_check_from = cycle + 4;
     idle(200);
     alarm_step(codes, 10'h010, 10'h020);
+    run_hysteresis();
   endtask
 
   task automatic run_overrun();
