diff -ruN -x sram_fault.py a/tests/unit/gate_tb.sv b/tests/unit/gate_tb.sv
--- a/tests/unit/gate_tb.sv	2026-12-24 21:14:22.101385332 +0000
+++ b/tests/unit/gate_tb.sv	2026-12-24 22:11:49.212329705 +0000
@@ -274,7 +274,9 @@
       .bist_wen      (1'b0),
       .bist_ren      (1'b0),
       .bist_addr     (9'd0),
-      .bist_data     (3'b000)
+      .bist_data     (3'b000),
+      .bist_data_high (3'b000),
+      .bist_mask     (2'b00)
     );
   end
 
diff -ruN -x sram_fault.py a/tests/unit/mbist_tb.sv b/tests/unit/mbist_tb.sv
--- a/tests/unit/mbist_tb.sv	2026-12-24 21:14:22.101385332 +0000
+++ b/tests/unit/mbist_tb.sv	2026-12-24 22:11:03.795437577 +0000
@@ -21,6 +21,8 @@
   logic             hist_bist_ren;
   logic [8:0]       hist_bist_addr;
   logic [11:0][1:0] hist_bist_data;
+  logic [11:0][1:0] hist_bist_data_high;
+  logic [3:0][1:0]  hist_bist_mask;
   logic [11:0][63:0] hist_macro_dout;
   logic [11:0][63:0] hist_dout;
   logic             tbl_bist_en;
@@ -59,6 +61,8 @@
     .hist_bist_ren   (hist_bist_ren),
     .hist_bist_addr  (hist_bist_addr),
     .hist_bist_data  (hist_bist_data),
+    .hist_bist_data_high (hist_bist_data_high),
+    .hist_bist_mask  (hist_bist_mask),
     .hist_dout       (hist_dout),
     .tbl_bist_en     (tbl_bist_en),
     .a_bist_men      (a_bist_men),
@@ -72,7 +76,10 @@
     .det_dout        (det_dout)
   );
 
-  // The pods and the core replicate the even and odd background bits
+  // The pods and the core replicate the even and odd background bits of each
+  // half and the mask of each half; mask_stuck holds mask pins at 1
+  logic [11:0][63:0] mask_stuck = '0;
+
   for (genvar bank = 0; bank < 12; bank++) begin : g_hist
     bdp_sram_sp u_hist (
       .clk       (clk),
@@ -90,8 +97,9 @@
       .bist_wen  (hist_bist_wen),
       .bist_ren  (hist_bist_ren),
       .bist_addr (hist_bist_addr),
-      .bist_din  ({32{hist_bist_data[bank]}}),
-      .bist_bm   ({64{1'b1}})
+      .bist_din  ({{16{hist_bist_data_high[bank]}}, {16{hist_bist_data[bank]}}}),
+      .bist_bm   ({{32{hist_bist_mask[bank / 3][1]}}, {32{hist_bist_mask[bank / 3][0]}}} |
+                  mask_stuck[bank])
     );
   end
 
@@ -148,8 +156,9 @@
   // --------------------------------------------------------------------------
 
   // Two neighbouring bit lines shorted together read back as the AND (history
-  // bank) or the OR (detection buffer) of the two bits. Solid backgrounds
-  // write both bits equal, so only the checkerboard can see the short.
+  // bank) or the OR (detection buffer) of the two bits. The solid and column
+  // backgrounds write both bits equal, so only the word background can see
+  // the short.
   localparam int BRIDGE_BANK = 5;
   localparam int BRIDGE_BIT  = 10;
   localparam int DET_BIT     = 20;
@@ -174,47 +183,81 @@
   // Expected sequence
   // --------------------------------------------------------------------------
 
-  // Operation number of a run, from 0: March C- with the solid background,
-  // then again with the checkerboard
-  localparam int PASS_OPS   = 10 * 512;
-  localparam int RUN_OPS    = 2 * PASS_OPS;
-  localparam int SOLID_DONE = PASS_OPS + 512;
+  // Operation number of a run, from 0: March C- with the solid, the column
+  // and the word background, then on the history banks alone up(w1 high
+  // half, w1 low half, r1) and up(w0 low half, w0 high half, r0) with the
+  // word background. A masked half gets the inverse data.
+  localparam int PASS_OPS    = 10 * 512;
+  localparam int MASKED_OPS  = 2 * 3 * 512;
+  localparam int RUN_OPS     = 3 * PASS_OPS + MASKED_OPS;
+  localparam int SOLID_DONE  = PASS_OPS + 512;
+  localparam int COLUMN_DONE = 2 * PASS_OPS + 512;
+  localparam int WORD_DONE   = 3 * PASS_OPS + 4;
 
   typedef struct packed {
     logic       read;
+    logic       on_tables;
     logic [8:0] addr;
+    logic [1:0] mask;
     logic [1:0] background;
+    logic [1:0] background_high;
   } march_op_t;
 
   function automatic march_op_t march_op(int number);
-    march_op_t op;
-    int        step;
-    int        element;
-    int        word;
-    logic      second;
-    logic      data;
-    logic      checkerboard;
-
-    checkerboard = (number >= PASS_OPS);
-    step         = number % PASS_OPS;
-    if (step < 512) begin
-      element = 0;
-      word    = step;
-      second  = 1'b1;
-    end else if (step < 4608) begin
-      element = 1 + (step - 512) / 1024;
-      word    = ((step - 512) % 1024) / 2;
-      second  = ((step - 512) % 2) == 1;
+    march_op_t  op;
+    int         pass;
+    int         step;
+    int         element;
+    int         word;
+    int         position;
+    logic       second;
+    logic       data;
+    logic       parity;
+    logic [1:0] background;
+
+    pass = number / PASS_OPS;
+    if (pass < 3) begin
+      step = number % PASS_OPS;
+      if (step < 512) begin
+        element = 0;
+        word    = step;
+        second  = 1'b1;
+      end else if (step < 4608) begin
+        element = 1 + (step - 512) / 1024;
+        word    = ((step - 512) % 1024) / 2;
+        second  = ((step - 512) % 2) == 1;
+      end else begin
+        element = 5;
+        word    = step - 4608;
+        second  = 1'b0;
+      end
+      data         = (element >= 1) && (element <= 4) && (second ^ ((element == 2) || (element == 4)));
+      op.read      = !second || (element == 5);
+      op.addr      = ((element == 3) || (element == 4)) ? 9'(511 - word) : 9'(word);
+      op.on_tables = !op.addr[8];
+      op.mask      = 2'b11;
     end else begin
-      element = 5;
-      word    = step - 4608;
-      second  = 1'b0;
-    end
-    data             = (element >= 1) && (element <= 4) && (second ^ ((element == 2) || (element == 4)));
-    op.read          = !second || (element == 5);
-    op.addr          = ((element == 3) || (element == 4)) ? 9'(511 - word) : 9'(word);
-    op.background[0] = data ^ (checkerboard && (op.addr[0] ^ op.addr[2]));
-    op.background[1] = data ^ (checkerboard && !(op.addr[0] ^ op.addr[2]));
+      step         = number - 3 * PASS_OPS;
+      element      = 6 + step / 1536;
+      word         = (step % 1536) / 3;
+      position     = step % 3;
+      data         = (element == 6);
+      op.read      = (position == 2);
+      op.addr      = 9'(word);
+      op.on_tables = 1'b0;
+      if (op.read)
+        op.mask = 2'b11;
+      else
+        op.mask = ((position == 0) == (element == 6)) ? 2'b10 : 2'b01;
+    end
+    parity = op.addr[0] ^ op.addr[2];
+    case (pass)
+      0:       background = {2{data}};
+      1:       background = {2{data ^ parity}};
+      default: background = {data ^ !parity, data ^ parity};
+    endcase
+    op.background      = background ^ {2{!op.mask[0]}};
+    op.background_high = background ^ {2{!op.mask[1]}};
     return op;
   endfunction
 
@@ -229,6 +272,8 @@
   int          op_count;
   march_op_t   expected_op;
   logic [13:0] solid_fail;
+  logic [13:0] column_fail;
+  logic [13:0] word_fail;
 
   assign any_enable = hist_bist_men || hist_bist_wen || hist_bist_ren ||
                       a_bist_men || a_bist_wen || b_bist_men || b_bist_ren;
@@ -264,28 +309,37 @@
       expected_op = march_op(op_count);
       if ((op_count >= RUN_OPS) || (hist_bist_ren !== expected_op.read) ||
           (hist_bist_wen !== !expected_op.read) || (hist_bist_addr !== expected_op.addr) ||
-          (hist_bist_data !== {12{expected_op.background}})) begin
-        $error("operation %0d: read %b address %0d data %h, expected read %b address %0d background %b",
-               op_count, hist_bist_ren, hist_bist_addr, hist_bist_data,
-               expected_op.read, expected_op.addr, expected_op.background);
+          (hist_bist_data !== {12{expected_op.background}}) ||
+          (hist_bist_data_high !== {12{expected_op.background_high}}) ||
+          (hist_bist_mask !== {4{expected_op.mask}})) begin
+        $error("operation %0d: read %b address %0d data %h high %h mask %h, expected read %b address %0d background %b high %b mask %b",
+               op_count, hist_bist_ren, hist_bist_addr, hist_bist_data, hist_bist_data_high,
+               hist_bist_mask, expected_op.read, expected_op.addr, expected_op.background,
+               expected_op.background_high, expected_op.mask);
         errors++;
       end
-      if ((a_bist_wen !== (!expected_op.read && !expected_op.addr[8])) ||
-          (b_bist_ren !== (expected_op.read && !expected_op.addr[8])) ||
-          (!expected_op.addr[8] && ((a_bist_addr !== expected_op.addr[7:0]) ||
-                                    (b_bist_addr !== expected_op.addr[7:0]) ||
-                                    (a_bist_data !== expected_op.background)))) begin
+      if ((a_bist_wen !== (!expected_op.read && expected_op.on_tables)) ||
+          (b_bist_ren !== (expected_op.read && expected_op.on_tables)) ||
+          (expected_op.on_tables && ((a_bist_addr !== expected_op.addr[7:0]) ||
+                                     (b_bist_addr !== expected_op.addr[7:0]) ||
+                                     (a_bist_data !== expected_op.background)))) begin
         $error("operation %0d: table ports wrong", op_count);
         errors++;
       end
       op_count <= op_count + 1;
     end
 
-    // Verdict of the solid pass alone, taken at the first checkerboard read,
-    // when every solid read has been compared and no checkerboard read has
+    // Verdicts after the solid, the column and the word pass, each taken
+    // when every read before has been compared and no read after
     if (hist_bist_men && (op_count == SOLID_DONE)) begin
       solid_fail <= u_mbist.fail;
     end
+    if (hist_bist_men && (op_count == COLUMN_DONE)) begin
+      column_fail <= u_mbist.fail;
+    end
+    if (hist_bist_men && (op_count == WORD_DONE)) begin
+      word_fail <= u_mbist.fail;
+    end
     any_enable_past <= any_enable;
     macro_en_past   <= hist_bist_en;
   end
@@ -301,13 +355,17 @@
   // Runs
   // --------------------------------------------------------------------------
 
+  // Pass bits at the end and after the solid, the column and the word pass
   task automatic run_bist(input logic [13:0] expected_pass, input logic [13:0] solid_pass,
+                         input logic [13:0] column_pass, input logic [13:0] word_pass,
                          input string name);
     int   cycles;
     logic fail_seen;
 
-    op_count   = 0;
-    solid_fail = 'x;
+    op_count    = 0;
+    solid_fail  = 'x;
+    column_fail = 'x;
+    word_fail   = 'x;
     @(posedge clk);
     bist_en_sync <= 1'b1;
     repeat (2) @(posedge clk);
@@ -325,7 +383,7 @@
     functional_idle <= 1'b1;
 
     cycles = 0;
-    while (!bist_done && (cycles < 16000)) begin
+    while (!bist_done && (cycles < 20000)) begin
       @(posedge clk);
       cycles++;
     end
@@ -341,6 +399,14 @@
       $error("%s: pass bits %h after the solid pass, expected %h", name, ~solid_fail, solid_pass);
       errors++;
     end
+    if (~column_fail !== column_pass) begin
+      $error("%s: pass bits %h after the column pass, expected %h", name, ~column_fail, column_pass);
+      errors++;
+    end
+    if (~word_fail !== word_pass) begin
+      $error("%s: pass bits %h after the word pass, expected %h", name, ~word_fail, word_pass);
+      errors++;
+    end
     if (bist_pass !== expected_pass) begin
       $error("%s: pass bits %h, expected %h", name, bist_pass, expected_pass);
       errors++;
@@ -368,8 +434,8 @@
       errors++;
     end
     functional_idle <= 1'b0;
-    $display("%s: %0d cycles, pass %h after the solid pass, pass %h at the end, fail %b",
-             name, cycles, ~solid_fail, bist_pass, fail_seen);
+    $display("%s: %0d cycles, pass %h after the solid pass, %h after the column pass, %h after the word pass, %h at the end, fail %b",
+             name, cycles, ~solid_fail, ~column_fail, ~word_fail, bist_pass, fail_seen);
   endtask
 
   initial begin
@@ -382,33 +448,49 @@
     end
 
     // Fault free
-    run_bist(14'h3FFF, 14'h3FFF, "clean");
+    run_bist(14'h3FFF, 14'h3FFF, 14'h3FFF, 14'h3FFF, "clean");
 
     // Stuck bit in one history bank
     force g_hist[7].u_hist.dout[13] = 1'b0;
-    run_bist(14'h3FFF & ~(14'd1 << 7), 14'h3FFF & ~(14'd1 << 7), "hist_7 bit 13 stuck at 0");
+    run_bist(14'h3FFF & ~(14'd1 << 7), 14'h3FFF & ~(14'd1 << 7), 14'h3FFF & ~(14'd1 << 7),
+             14'h3FFF & ~(14'd1 << 7), "hist_7 bit 13 stuck at 0");
     release g_hist[7].u_hist.dout[13];
 
     // Stuck bit in the detection buffer
     force u_det_buf.b_dout[30] = 1'b1;
-    run_bist(14'h3FFF & ~(14'd1 << 13), 14'h3FFF & ~(14'd1 << 13), "det_buf bit 30 stuck at 1");
+    run_bist(14'h3FFF & ~(14'd1 << 13), 14'h3FFF & ~(14'd1 << 13), 14'h3FFF & ~(14'd1 << 13),
+             14'h3FFF & ~(14'd1 << 13), "det_buf bit 30 stuck at 1");
     release u_det_buf.b_dout[30];
 
     // Stuck bit in the window table
     force u_win_tbl.b_dout[0] = 1'b0;
-    run_bist(14'h3FFF & ~(14'd1 << 12), 14'h3FFF & ~(14'd1 << 12), "win_tbl bit 0 stuck at 0");
+    run_bist(14'h3FFF & ~(14'd1 << 12), 14'h3FFF & ~(14'd1 << 12), 14'h3FFF & ~(14'd1 << 12),
+             14'h3FFF & ~(14'd1 << 12), "win_tbl bit 0 stuck at 0");
     release u_win_tbl.b_dout[0];
 
-    // Bridges, which the solid pass misses and the checkerboard finds
+    // Bridges, which the solid and the column pass miss and the word pass finds
     hist_bridge = 1'b1;
-    run_bist(14'h3FFF & ~(14'd1 << BRIDGE_BANK), 14'h3FFF, "hist_5 bits 10 and 11 bridged (AND)");
+    run_bist(14'h3FFF & ~(14'd1 << BRIDGE_BANK), 14'h3FFF, 14'h3FFF, 14'h3FFF & ~(14'd1 << BRIDGE_BANK),
+             "hist_5 bits 10 and 11 bridged (AND)");
     hist_bridge = 1'b0;
     det_bridge  = 1'b1;
-    run_bist(14'h3FFF & ~(14'd1 << 13), 14'h3FFF, "det_buf bits 20 and 21 bridged (OR)");
+    run_bist(14'h3FFF & ~(14'd1 << 13), 14'h3FFF, 14'h3FFF, 14'h3FFF & ~(14'd1 << 13),
+             "det_buf bits 20 and 21 bridged (OR)");
     det_bridge  = 1'b0;
 
+    // Mask pins stuck at 1, which only the masked elements find, in the high
+    // half and in the low half
+    mask_stuck[2][40] = 1'b1;
+    run_bist(14'h3FFF & ~(14'd1 << 2), 14'h3FFF, 14'h3FFF, 14'h3FFF,
+             "hist_2 mask bit 40 stuck at 1");
+    mask_stuck[2][40] = 1'b0;
+    mask_stuck[9][5] = 1'b1;
+    run_bist(14'h3FFF & ~(14'd1 << 9), 14'h3FFF, 14'h3FFF, 14'h3FFF,
+             "hist_9 mask bit 5 stuck at 1");
+    mask_stuck[9][5] = 1'b0;
+
     // Clean again after the faults
-    run_bist(14'h3FFF, 14'h3FFF, "clean again");
+    run_bist(14'h3FFF, 14'h3FFF, 14'h3FFF, 14'h3FFF, "clean again");
 
     // bist_en falls in mid-run
     op_count = 0;
