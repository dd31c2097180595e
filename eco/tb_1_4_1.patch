diff -ruN a/tb/bdp_chip_tb.sv b/tb/bdp_chip_tb.sv
--- a/tb/bdp_chip_tb.sv	2026-12-25 20:07:32.934900602 +0000
+++ b/tb/bdp_chip_tb.sv	2026-12-25 20:08:24.793315878 +0000
@@ -2166,6 +2166,169 @@
   endtask
 
   // ============================================================================
+  // Status pins across core resets
+  // ============================================================================
+
+  // The status, observation and BIST pins clear at the same core edge as the
+  // frame outputs, the third rising edge after the reset pin falls. A reset
+  // lands at a falling edge where the pins of must_set are high, as they stay
+  // for many cycles there, and out_clk is high, so that the last fall of
+  // out_clk marks the framer's clear. Sample k holds the outputs as launched
+  // by the k-th rising edge after the reset pin fell. The reset lasts 16 core
+  // cycles, as core_reset_pulse gives.
+  localparam int EDGE_SAMPLES = 17;
+  localparam int FRAMER_EDGE  = 3;
+
+  int edge_resets = 0;
+
+  task automatic edge_reset(string where, logic [11:0] must_set, bit in_frame);
+    logic [11:0] pins[EDGE_SAMPLES];
+    logic [18:0] frame[EDGE_SAMPLES];
+    int          pins_clear;
+    int          frame_clear;
+    do
+      @(negedge core_clk);
+    while (out_clk !== 1'b1 || (in_frame && out_valid !== 1'b1) ||
+           ({status, obs, bist_done, bist_fail} & must_set) !== must_set);
+    rst_core_n = 1'b0;
+    for (int k = 0; k < EDGE_SAMPLES; k++) begin
+      if (k > 0)
+        @(negedge core_clk);
+      pins[k]  = {status, obs, bist_done, bist_fail};
+      frame[k] = {out_clk, out_valid, out_last, out_data};
+    end
+    rst_core_n = 1'b1;
+
+    // The first sample from which all later ones are zero
+    pins_clear  = EDGE_SAMPLES;
+    frame_clear = EDGE_SAMPLES;
+    while (pins_clear > 0 && pins[pins_clear - 1] === '0)
+      pins_clear--;
+    while (frame_clear > 0 && frame[frame_clear - 1] === '0)
+      frame_clear--;
+    $display("%s: pins %b %b %b before the reset, %b %b %b after edge 2, zero from edge %0d",
+             where, pins[0][11:7], pins[0][6:2], pins[0][1:0], pins[2][11:7], pins[2][6:2],
+             pins[2][1:0], pins_clear);
+    `CHECK((pins[1] & must_set) === must_set,
+           ("%s: pins %b fell before the core reset reached them", where, pins[1]))
+    `CHECK(frame_clear == FRAMER_EDGE,
+           ("%s: frame outputs clear from core edge %0d after the reset pin fell, expected %0d",
+            where, frame_clear, FRAMER_EDGE))
+    `CHECK(pins_clear == frame_clear,
+           ("%s: status, obs and BIST pins clear from core edge %0d, the frame outputs from %0d",
+            where, pins_clear, frame_clear))
+    edge_resets++;
+  endtask
+
+  // A cut frame is dropped, and one that ended first is checked
+  task automatic after_edge_reset(string where);
+    wait_core(4);
+    if (frames_in > frames_out)
+      check_frame({where, ", frame that ended first"});
+    after_core_reset();
+    frame_cut = 1'b0;
+    wait_flush();
+    check_status_register(where);
+  endtask
+
+  // Core resets at BIST done, in idle with every status flag set, in
+  // detection, in the middle of a frame and in a tracker pass
+  task automatic test_reset_edge();
+    power_up(0);
+    read_id();
+
+    // BIST done, with bist_en falling inside the reset
+    @(negedge core_clk);
+    bist_en = 1'b1;
+    model.bist_start();
+    fork
+      begin
+        fork
+          wait (bist_done === 1'b1);
+          wait_core(60000);
+        join_any
+        disable fork;
+      end
+    join
+    `CHECK(bist_done === 1'b1 && bist_fail === 1'b0, ("BIST not done, or failed"))
+    fork
+      edge_reset("BIST done", {5'b00000, 5'b00000, 2'b10}, 1'b0);
+      begin
+        wait (rst_core_n === 1'b0);
+        repeat (4) @(negedge core_clk);
+        bist_en = 1'b0;
+      end
+    join
+    model.bist_end(BIST_ALL_PASS);
+    after_edge_reset("BIST done");
+
+    // Overrun, FIFO overflow and a short fan leave every flag set in idle
+    set_control(32'h0000_0002);
+    clear_plan();
+    ping_fans = 6;
+    for (int b = 0; b < BEAMS; b += 5)
+      plan_echo(b, 2500, 1500, 20000, 300, 0, 6, (b % 10) == 0);
+    load_windows();
+    clear_faults();
+    send_ping();
+    wait_core(400);
+    ping_fans = 2;
+    send_ping();
+    ping_fans = 6;
+    check_frame("ping start in detection");
+    wait_core(40);
+    check_status("ping start in detection");
+    stretch_beat   = 256 * 3 + 40;
+    stretch_cycles = 60;
+    ping_and_check("FIFO overflow");
+    clear_faults();
+    short_fan   = 3;
+    short_beams = 200;
+    ping_and_check("short fan");
+    clear_faults();
+    edge_reset("idle, every flag set", {5'b11110, 5'b00000, 2'b00}, 1'b0);
+    after_edge_reset("idle, every flag set");
+
+    // Detection, on obs group 1
+    set_control(32'h0000_0002);
+    ping_fans = 2;
+    send_ping();
+    edge_reset("detection", {5'b00001, 5'b01000, 2'b00}, 1'b0);
+    after_edge_reset("detection");
+    expect_no_frame(2000, "detection");
+
+    // A middle word of the frame, on obs group 1
+    set_control(32'h0000_0002);
+    fork
+      send_ping();
+      begin
+        @(frame_started);
+        repeat (100) @(negedge core_clk);
+        frame_cut = 1'b1;
+        edge_reset("frame", {5'b00001, 5'b00100, 2'b00}, 1'b1);
+      end
+    join
+    after_edge_reset("frame");
+
+    // The tracker pass, on obs group 2
+    set_control(32'h0000_0004);
+    fork
+      send_ping();
+      begin
+        @(frame_started);
+        frame_cut = 1'b1;
+        edge_reset("tracker pass", {5'b00001, 5'b01000, 2'b00}, 1'b0);
+      end
+    join
+    after_edge_reset("tracker pass");
+
+    set_control(32'h0000_0003);
+    ping_fans = 4;
+    ping_and_check("good ping after the resets");
+    `CHECK(edge_resets == 5, ("%0d core resets judged, expected 5", edge_resets))
+  endtask
+
+  // ============================================================================
   // Sequence
   // ============================================================================
 
@@ -2205,6 +2368,7 @@
       "reset_fifo":  test_reset_fifo();
       "bist":        test_bist();
       "reset_clock": test_reset_clock();
+      "reset_edge":  test_reset_edge();
       default: begin
         errors++;
         $error("unknown test %s", test_name);
