diff -ruN a/rtl/bdp_core.sv b/rtl/bdp_core.sv
--- a/rtl/bdp_core.sv	2026-12-25 20:03:35.014971746 +0000
+++ b/rtl/bdp_core.sv	2026-12-25 20:03:47.864134264 +0000
@@ -773,18 +773,21 @@
     endcase
   end
 
-  // Output registers ahead of the pads
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
+  // Output registers ahead of the pads. They clear at the core edge after the
+  // synchronized reset falls, with the frame outputs, so that a reset moves
+  // the pins only on timed paths. Most bits follow sources that clear
+  // asynchronously with the reset and need no clear of their own. Ping busy,
+  // the detection interval and the lane busy bits come from registers that
+  // clear synchronously, an edge too late, so these bits clear here.
+  always_ff @(posedge core_clk) begin
+    status    <= status_next;
+    obs       <= obs_next;
+    bist_done <= bist_done_core;
+    bist_fail <= bist_fail_core;
     if (!core_rst_n) begin
-      status    <= 5'b00000;
-      obs       <= 5'b00000;
-      bist_done <= 1'b0;
-      bist_fail <= 1'b0;
-    end else begin
-      status    <= status_next;
-      obs       <= obs_next;
-      bist_done <= bist_done_core;
-      bist_fail <= bist_fail_core;
+      status[0]          <= 1'b0;
+      obs[4]             <= 1'b0;
+      obs[NUM_LANES-1:0] <= '0;
     end
   end
 
