--- a/rtl/sensor_ctrl.sv
+++ b/rtl/sensor_ctrl.sv
@@ -92,13 +92,23 @@
   end
 
   // Alarms take the port reset, so they fall in the cycle after rst_n
-  // does, and stay low while the copies above are being cleared.
+  // does, and stay low while the copies above are being cleared. A set
+  // alarm clears only 8 codes past its threshold. The compares are 11 bits
+  // wide so that the band never wraps.
   always_ff @(posedge clk) begin
     if (!rst_n || !reset_n) begin
       alarm <= '0;
     end else begin
-      alarm[0] <= sensor_seen[0] & (sensor_code0 < droop_threshold);
-      alarm[1] <= sensor_seen[1] & (sensor_code1 > temp_threshold);
+      if (alarm[0]) begin
+        alarm[0] <= sensor_seen[0] & ({1'b0, sensor_code0} < {1'b0, droop_threshold} + 11'd8);
+      end else begin
+        alarm[0] <= sensor_seen[0] & (sensor_code0 < droop_threshold);
+      end
+      if (alarm[1]) begin
+        alarm[1] <= sensor_seen[1] & ({1'b0, sensor_code1} + 11'd8 > {1'b0, temp_threshold});
+      end else begin
+        alarm[1] <= sensor_seen[1] & (sensor_code1 > temp_threshold);
+      end
     end
   end
 
