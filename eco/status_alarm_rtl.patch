--- a/rtl/acl_classifier.sv
+++ b/rtl/acl_classifier.sv
@@ -183,7 +183,8 @@
     .sensor_code1        (sensor_code1),
     .sensor_code2        (sensor_code2),
     .sensor_code3        (sensor_code3),
-    .sensor_seen         (sensor_seen)
+    .sensor_seen         (sensor_seen),
+    .alarm               (alarm)
   );
 
   // header register at the west edge, cycle 0
--- a/rtl/acl_control.sv
+++ b/rtl/acl_control.sv
@@ -44,7 +44,8 @@
   input  logic [9:0]   sensor_code1,
   input  logic [9:0]   sensor_code2,
   input  logic [9:0]   sensor_code3,
-  input  logic [3:0]   sensor_seen
+  input  logic [3:0]   sensor_seen,
+  input  logic [1:0]   alarm
 );
 
   logic request;
@@ -154,7 +155,8 @@
     .sensor_code1        (sensor_code1),
     .sensor_code2        (sensor_code2),
     .sensor_code3        (sensor_code3),
-    .sensor_seen         (sensor_seen)
+    .sensor_seen         (sensor_seen),
+    .alarm               (alarm)
   );
 
 endmodule
--- a/rtl/acl_control_axi.sv
+++ b/rtl/acl_control_axi.sv
@@ -39,7 +39,7 @@
   output logic [287:0] rule_data
 );
 
-  localparam logic [31:0] IDENTITY = 32'hac1c_0001;
+  localparam logic [31:0] IDENTITY = 32'hac1c_0002;
 
   typedef enum logic [2:0] {
     IDLE,
--- a/rtl/acl_control_core.sv
+++ b/rtl/acl_control_core.sv
@@ -44,7 +44,8 @@
   input  logic [9:0]   sensor_code1,
   input  logic [9:0]   sensor_code2,
   input  logic [9:0]   sensor_code3,
-  input  logic [3:0]   sensor_seen
+  input  logic [3:0]   sensor_seen,
+  input  logic [1:0]   alarm
 );
 
   localparam logic [4:0] COMMIT_GUARD = 5'd16;
@@ -72,6 +73,7 @@
   logic live_next;
   logic rules_dirty_next;
   logic [31:0] overrun_count;
+  logic alarm_seen;
 
   always_ff @(posedge clk) begin
     reset_n <= rst_n;
@@ -134,6 +136,8 @@
       read_data[2] = commit_busy;
       read_data[3] = rule_busy;
       read_data[4] = rules_dirty;
+      read_data[6:5] = alarm;
+      read_data[7] = alarm_seen;
       read_data[12:8] = pending_count;
     end else if (request_overrun) begin
       read_data = overrun_count;
@@ -147,6 +151,18 @@
     end
   end
 
+  // A read of STATUS clears the alarm history, unless an alarm is high in
+  // the same cycle.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      alarm_seen <= 1'b0;
+    end else if (alarm != 2'b00) begin
+      alarm_seen <= 1'b1;
+    end else if (perform && request_status) begin
+      alarm_seen <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (perform) begin
       core_response_error <= (request_commit & commit_busy) | (request_rule & rule_busy);
