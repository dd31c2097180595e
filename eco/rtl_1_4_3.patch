diff -ruN a/rtl/bdp_core.sv b/rtl/bdp_core.sv
--- a/rtl/bdp_core.sv	2026-12-26 14:28:26.655598063 +0000
+++ b/rtl/bdp_core.sv	2026-12-26 14:28:26.844003573 +0000
@@ -231,7 +231,7 @@
     .det_beam           (det_beam),
     .det_entry          (det_entry),
     .det_ack            (det_ack),
-    .lane_busy          (lane_busy),
+    .lane_active        (lane_active),
     .deta_en            (deta_en),
     .deta_addr          (deta_addr),
     .deta_din           (deta_din),
@@ -405,6 +405,7 @@
   // ---------------------------------------------------------------------------
 
   logic [NUM_LANES-1:0]        lane_busy;
+  logic [NUM_LANES-1:0]        lane_active;
   logic [NUM_LANES-1:0][BANKS-1:0] lane_ren;
   logic [NUM_LANES-1:0][8:0]   lane_addr;
 
@@ -432,7 +433,8 @@
       .det_beam    (det_beam[lane]),
       .det_entry   (det_entry[lane]),
       .det_ack     (det_ack[lane]),
-      .busy        (lane_busy[lane])
+      .busy        (lane_busy[lane]),
+      .active      (lane_active[lane])
     );
   end
 
diff -ruN a/rtl/bdp_lane.sv b/rtl/bdp_lane.sv
--- a/rtl/bdp_lane.sv	2026-12-26 14:28:26.655508720 +0000
+++ b/rtl/bdp_lane.sv	2026-12-26 14:28:37.016004788 +0000
@@ -23,7 +23,8 @@
   output logic [7:0]            det_beam,
   output logic [31:0]           det_entry,
   input  logic                  det_ack,
-  output logic                  busy
+  output logic                  busy,
+  output logic                  active
 );
 
   localparam int LANE_BITS  = (NUM_LANES == 4) ? 2 : 1;
@@ -811,6 +812,11 @@
 
   assign busy = issue_valid || (|tag_valid) || s_valid || a_valid || b_valid || c_valid;
 
+  // Active: the lane holds work of a ping, from a descriptor offered through
+  // the read and accumulate pipeline, the end of the beam and its solve to a
+  // result not yet taken. The clock gate's enable is the same set.
+  assign active = desc_valid || busy || beam_done || solve_start || solve_busy || det_valid;
+
   // --------------------------------------------------------------------------
   // Assertions: one-cycle accumulate of each active sample
   // --------------------------------------------------------------------------
diff -ruN a/rtl/bdp_ping_seq.sv b/rtl/bdp_ping_seq.sv
--- a/rtl/bdp_ping_seq.sv	2026-12-26 14:28:26.655672233 +0000
+++ b/rtl/bdp_ping_seq.sv	2026-12-26 14:28:26.843708445 +0000
@@ -42,7 +42,7 @@
   input  logic [NUM_LANES-1:0][7:0]   det_beam,
   input  logic [NUM_LANES-1:0][31:0]  det_entry,
   output logic [NUM_LANES-1:0]        det_ack,
-  input  logic [NUM_LANES-1:0]        lane_busy,
+  input  logic [NUM_LANES-1:0]        lane_active,
 
   output logic                        deta_en,
   output logic [7:0]                  deta_addr,
@@ -171,7 +171,9 @@
         ph_idle   <= 1'b1;
       end
 
-      if (ph_bist && !bist_active && lane_busy == '0 && det_valid == '0) begin
+      // The phase ends once no lane holds a beam, a solve or a result of the
+      // stopped ping, since the arbiter drops results only in this phase
+      if (ph_bist && !bist_active && lane_active == '0) begin
         ph_bist <= 1'b0;
         ph_idle <= 1'b1;
       end
