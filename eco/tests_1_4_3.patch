diff -ruN a/tests/unit/gate_tb.sv b/tests/unit/gate_tb.sv
--- a/tests/unit/gate_tb.sv	2026-12-26 14:40:00.307914123 +0000
+++ b/tests/unit/gate_tb.sv	2026-12-26 14:40:05.796307997 +0000
@@ -115,7 +115,7 @@
   logic [NUM_LANES-1:0][7:0]  det_beam;
   logic [NUM_LANES-1:0][31:0] det_entry;
   logic [NUM_LANES-1:0]       det_ack;
-  logic [NUM_LANES-1:0]       lane_busy = '0;
+  logic [NUM_LANES-1:0]       lane_active = '0;
 
   logic        deta_en;
   logic [7:0]  deta_addr;
@@ -193,7 +193,7 @@
     .det_beam           (det_beam),
     .det_entry          (det_entry),
     .det_ack            (det_ack),
-    .lane_busy          (lane_busy),
+    .lane_active        (lane_active),
     .deta_en            (deta_en),
     .deta_addr          (deta_addr),
     .deta_din           (deta_din),
@@ -532,7 +532,7 @@
           end
           next_beam_in_lane++;
           desc_take[lane] = 1'b1;
-          lane_busy[lane] = 1'b1;
+          lane_active[lane] = 1'b1;
           @(negedge clk);
           desc_take[lane] = 1'b0;
 
@@ -550,7 +550,6 @@
             @(negedge clk);
           end
           repeat (22) @(negedge clk);
-          lane_busy[lane] = 1'b0;
           result_pending = 1'b1;
           fork
             post_result(lane, beam);
@@ -568,7 +567,8 @@
         @(posedge clk);
       end while (!det_ack[lane_index]);
       @(negedge clk);
-      det_valid[lane_index] = 1'b0;
+      det_valid[lane_index]   = 1'b0;
+      lane_active[lane_index] = 1'b0;
       result_pending = 1'b0;
     endtask
   end
