diff -ruN a/rtl/bdp_core.sv b/rtl/bdp_core.sv
--- a/rtl/bdp_core.sv	2026-12-24 21:20:37.480014418 +0000
+++ b/rtl/bdp_core.sv	2026-12-24 21:20:44.501314163 +0000
@@ -269,6 +269,8 @@
   logic             hist_bist_ren;
   logic [8:0]       hist_bist_addr;
   logic [11:0][1:0] hist_bist_data;
+  logic [11:0][1:0] hist_bist_data_high;
+  logic [3:0][1:0]  hist_bist_mask;
   logic             bist_active;
 
   // Global bank to pod and bank in pod
@@ -318,7 +320,9 @@
     .bist_wen      (hist_bist_wen),
     .bist_ren      (hist_bist_ren),
     .bist_addr     (hist_bist_addr),
-    .bist_data     (hist_bist_data[2:0])
+    .bist_data     (hist_bist_data[2:0]),
+    .bist_data_high (hist_bist_data_high[2:0]),
+    .bist_mask     (hist_bist_mask[0])
   );
 
   bdp_hist_pod #(.POD(1)) u_pod_1 (
@@ -341,7 +345,9 @@
     .bist_wen      (hist_bist_wen),
     .bist_ren      (hist_bist_ren),
     .bist_addr     (hist_bist_addr),
-    .bist_data     (hist_bist_data[5:3])
+    .bist_data     (hist_bist_data[5:3]),
+    .bist_data_high (hist_bist_data_high[5:3]),
+    .bist_mask     (hist_bist_mask[1])
   );
 
   bdp_hist_pod #(.POD(2)) u_pod_2 (
@@ -364,7 +370,9 @@
     .bist_wen      (hist_bist_wen),
     .bist_ren      (hist_bist_ren),
     .bist_addr     (hist_bist_addr),
-    .bist_data     (hist_bist_data[8:6])
+    .bist_data     (hist_bist_data[8:6]),
+    .bist_data_high (hist_bist_data_high[8:6]),
+    .bist_mask     (hist_bist_mask[2])
   );
 
   bdp_hist_pod #(.POD(3)) u_pod_3 (
@@ -387,7 +395,9 @@
     .bist_wen      (hist_bist_wen),
     .bist_ren      (hist_bist_ren),
     .bist_addr     (hist_bist_addr),
-    .bist_data     (hist_bist_data[11:9])
+    .bist_data     (hist_bist_data[11:9]),
+    .bist_data_high (hist_bist_data_high[11:9]),
+    .bist_mask     (hist_bist_mask[3])
   );
 
   // ---------------------------------------------------------------------------
@@ -722,6 +732,8 @@
     .hist_bist_ren   (hist_bist_ren),
     .hist_bist_addr  (hist_bist_addr),
     .hist_bist_data  (hist_bist_data),
+    .hist_bist_data_high (hist_bist_data_high),
+    .hist_bist_mask  (hist_bist_mask),
     .hist_dout       (hist_dout),
     .tbl_bist_en     (tbl_bist_en),
     .a_bist_men      (a_bist_men),
diff -ruN a/rtl/bdp_framer.sv b/rtl/bdp_framer.sv
--- a/rtl/bdp_framer.sv	2026-12-24 21:20:37.480175971 +0000
+++ b/rtl/bdp_framer.sv	2026-12-24 21:42:17.957122889 +0000
@@ -46,8 +46,9 @@
   // --------------------------------------------------------------------------
 
   // The divider runs on the free clock, so out_clk keeps toggling while the
-  // rest of the framer is gated off.
-  always_ff @(posedge clk or negedge rst_n) begin
+  // rest of the framer is gated off. It clears at a core edge, never between
+  // edges, so that a core reset cannot cut an out_clk phase short.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       out_clk_div <= 1'b0;
     end else begin
@@ -255,8 +256,10 @@
   end
 
   // The output registers stay on the free clock with the divider, so that the
-  // output clock and data leave from one clock branch.
-  always_ff @(posedge clk or negedge rst_n) begin
+  // output clock and data leave from one clock branch. They clear at a core
+  // edge with the divider, so that a reset never changes them as out_clk
+  // rises and the receiver takes a word.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       out_valid <= 1'b0;
       out_last  <= 1'b0;
diff -ruN a/rtl/bdp_hist_pod.sv b/rtl/bdp_hist_pod.sv
--- a/rtl/bdp_hist_pod.sv	2026-12-24 21:20:37.480238839 +0000
+++ b/rtl/bdp_hist_pod.sv	2026-12-24 21:20:42.350626379 +0000
@@ -27,7 +27,9 @@
   input  logic             bist_wen,
   input  logic             bist_ren,
   input  logic [8:0]       bist_addr,
-  input  logic [2:0][1:0]  bist_data
+  input  logic [2:0][1:0]  bist_data,
+  input  logic [2:0][1:0]  bist_data_high,
+  input  logic [1:0]       bist_mask
 );
 
   // --------------------------------------------------------------------------
@@ -119,10 +121,11 @@
 
   assign write_data = {4'd0, bank_sample, 4'd0, bank_sample};
   assign write_mask = {{32{mask_high}}, {32{mask_low}}};
-  assign bist_din[0] = {32{bist_data[0]}};
-  assign bist_din[1] = {32{bist_data[1]}};
-  assign bist_din[2] = {32{bist_data[2]}};
-  assign bist_bm    = {64{1'b1}};
+  // BIST data and mask come as halves, like the functional mask
+  assign bist_din[0] = {{16{bist_data_high[0]}}, {16{bist_data[0]}}};
+  assign bist_din[1] = {{16{bist_data_high[1]}}, {16{bist_data[1]}}};
+  assign bist_din[2] = {{16{bist_data_high[2]}}, {16{bist_data[2]}}};
+  assign bist_bm     = {{32{bist_mask[1]}}, {32{bist_mask[0]}}};
 
   // --------------------------------------------------------------------------
   // Banks
diff -ruN a/rtl/bdp_mbist.sv b/rtl/bdp_mbist.sv
--- a/rtl/bdp_mbist.sv	2026-12-24 21:20:37.480420980 +0000
+++ b/rtl/bdp_mbist.sv	2026-12-24 21:42:17.958035681 +0000
@@ -21,6 +21,8 @@
   output logic             hist_bist_ren,
   output logic [8:0]       hist_bist_addr,
   output logic [11:0][1:0] hist_bist_data,
+  output logic [11:0][1:0] hist_bist_data_high,
+  output logic [3:0][1:0]  hist_bist_mask,
   input  logic [11:0][63:0] hist_dout,
   output logic             tbl_bist_en,
   output logic             a_bist_men,
@@ -147,59 +149,94 @@
   // March C- sequence
   // --------------------------------------------------------------------------
 
-  // Elements: (w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) (r0), run
-  // once with the solid background and once with the checkerboard
+  // Elements 0 to 5: (w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) (r0),
+  // run with the solid, the column and the word background. Elements 6 and 7
+  // follow on the history banks alone: up(w1 high, w1 low, r1) and
+  // up(w0 low, w0 high, r0), each write with one half of the word masked.
   logic [2:0] element;
   logic [8:0] count;
-  logic       second_op;
-  logic       checkerboard;
+  logic [1:0] step;
+  logic [1:0] background;
+  logic       last_step;
+  logic       masked;
   logic       cell_parity;
-  logic       two_ops;
   logic       pattern;
   logic       op_read;
   logic       op_data;
   logic       op_down;
   logic [8:0] op_addr;
   logic       op_table;
+  logic       op_mask_high;
+  logic       op_mask_low;
   logic [1:0] op_background;
+  logic [1:0] op_background_high;
+  logic [1:0] op_background_low;
 
-  assign two_ops  = (element != 3'd0) && (element != 3'd5);
-  assign pattern  = (element == 3'd2) || (element == 3'd4);
-  assign op_read  = (element == 3'd5) || (two_ops && !second_op);
-  assign op_data  = two_ops && (pattern ^ second_op);
-  assign op_down  = (element == 3'd3) || (element == 3'd4);
-  assign op_addr  = op_down ? ~count : count;
-  assign op_table = !op_addr[8];
-  assign last_op  = checkerboard && (element == 3'd5) && (count == 9'd511);
-
-  // Even and odd data bits, which the checkerboard sets apart. The macros
-  // take address bits 1 and 0 as the column within a bit and bit 2 up as the
-  // row, so inverting on bits 0 and 2 also sets apart the cells next to each
-  // other in one bit's columns and in neighbouring rows.
-  assign cell_parity      = op_addr[0] ^ op_addr[2];
-  assign op_background[0] = op_data ^ (checkerboard && cell_parity);
-  assign op_background[1] = op_data ^ (checkerboard && !cell_parity);
+  assign masked    = element[2] && element[1];
+  assign last_step = masked ? (step == 2'd2)
+                   : ((element == 3'd0) || (element == 3'd5) || (step == 2'd1));
+  assign pattern   = (element == 3'd2) || (element == 3'd4);
+  assign op_down   = (element == 3'd3) || (element == 3'd4);
+  assign op_addr   = op_down ? ~count : count;
+  assign op_table  = !op_addr[8] && !masked;
+  assign last_op   = (element == 3'd7) && last_step && (count == 9'd511);
+
+  always_comb begin
+    if (masked) begin
+      op_read = (step == 2'd2);
+      op_data = !element[0];
+    end else begin
+      op_read = (element == 3'd5) || ((element != 3'd0) && (step == 2'd0));
+      op_data = (element != 3'd0) && (element != 3'd5) && (pattern ^ step[0]);
+    end
+  end
+
+  // Element 6 writes the high half first, element 7 the low half
+  assign op_mask_high = !masked || (op_read || (step[0] == element[0]));
+  assign op_mask_low  = !masked || (op_read || (step[0] != element[0]));
+
+  // The macros take address bits 1 and 0 as the column within a bit's four
+  // columns and bit 2 up as the row, and each bit's columns sit next to the
+  // next bit's. The word background sets apart neighbouring bits of a word,
+  // and the cells next to each other in one bit's columns and in
+  // neighbouring rows. The column background also sets apart the two
+  // columns where one bit's group meets the next, which the word background
+  // leaves equal.
+  assign cell_parity = op_addr[0] ^ op_addr[2];
+
+  // The checkerboard runs last, so that BIST leaves the tables as before
+  always_comb begin
+    case (background)
+      2'd1:    op_background = {2{op_data ^ cell_parity}};
+      2'd2:    op_background = {op_data ^ !cell_parity, op_data ^ cell_parity};
+      default: op_background = {2{op_data}};
+    endcase
+  end
+
+  // A masked half gets the inverse data, which a mask bit stuck at 1 writes
+  assign op_background_high = op_background ^ {2{!op_mask_high}};
+  assign op_background_low  = op_background ^ {2{!op_mask_low}};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      element      <= '0;
-      count        <= '0;
-      second_op    <= 1'b0;
-      checkerboard <= 1'b0;
+      element    <= '0;
+      count      <= '0;
+      step       <= '0;
+      background <= '0;
     end else if (state == BIST_PRE) begin
-      element      <= '0;
-      count        <= '0;
-      second_op    <= 1'b0;
-      checkerboard <= 1'b0;
+      element    <= '0;
+      count      <= '0;
+      step       <= '0;
+      background <= '0;
     end else if (op_valid) begin
-      if (two_ops && !second_op) begin
-        second_op <= 1'b1;
+      if (!last_step) begin
+        step <= step + 2'd1;
       end else begin
-        second_op <= 1'b0;
-        count     <= count + 9'd1;
-        if ((count == 9'd511) && (element == 3'd5)) begin
-          element      <= 3'd0;
-          checkerboard <= 1'b1;
+        step  <= '0;
+        count <= count + 9'd1;
+        if ((count == 9'd511) && (element == 3'd5) && (background != 2'd2)) begin
+          element    <= 3'd0;
+          background <= background + 2'd1;
         end else if (count == 9'd511) begin
           element <= element + 3'd1;
         end
@@ -228,16 +265,18 @@
     end
   end
 
-  // Address and background, with an even and an odd data flop for each
-  // history bank, since one shared pair would drive 768 macro pins across the
-  // die
+  // Address, background and mask, with an even and an odd data flop for each
+  // half of each history bank and a mask pair for each pod, since shared
+  // flops would drive hundreds of macro pins across the die
   always_ff @(posedge clk) begin
     if (op_valid) begin
-      hist_bist_addr <= op_addr;
-      hist_bist_data <= {12{op_background}};
-      a_bist_addr    <= op_addr[7:0];
-      a_bist_data    <= op_background;
-      b_bist_addr    <= op_addr[7:0];
+      hist_bist_addr      <= op_addr;
+      hist_bist_data      <= {12{op_background_low}};
+      hist_bist_data_high <= {12{op_background_high}};
+      hist_bist_mask      <= {4{op_mask_high, op_mask_low}};
+      a_bist_addr         <= op_addr[7:0];
+      a_bist_data         <= op_background;
+      b_bist_addr         <= op_addr[7:0];
     end
   end
 
