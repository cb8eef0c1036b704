--- a/rtl/acl_control_core.sv
+++ b/rtl/acl_control_core.sv
@@ -205,14 +205,16 @@ module acl_control_core (
     end
   end
 
+  // A rule write still waiting at a core reset is made in the reset's first
+  // cycle, when the engine is already stopped and the pending table empty,
+  // because it was acknowledged with OKAY.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       live <= 1'b0;
       rules_dirty <= 1'b0;
       alloc_ok <= 1'b0;
       rule_busy <= 1'b0;
-      rule_wr_valid <= 1'b0;
-      rule_wr_index <= '0;
+      rule_wr_valid <= rule_busy;
       dirty_age <= '0;
     end else begin
       live <= live_next;
@@ -221,7 +223,6 @@ module acl_control_core (
       rule_wr_valid <= rule_write;
       if (rule_request) begin
         rule_busy <= 1'b1;
-        rule_wr_index <= request_data[7:0];
       end else if (rule_write) begin
         rule_busy <= 1'b0;
       end
@@ -233,6 +234,14 @@ module acl_control_core (
     end
   end
 
+  // The index follows the request data while no write waits, so that its
+  // load enable is rule_busy alone and not the request decode.
+  always_ff @(posedge clk) begin
+    if (!rule_busy) begin
+      rule_wr_index <= request_data[7:0];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rule_request) begin
       rule_wr_data <= rule_data;
