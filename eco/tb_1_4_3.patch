diff -ruN a/tb/bdp_chip_tb.sv b/tb/bdp_chip_tb.sv
--- a/tb/bdp_chip_tb.sv	2026-12-26 14:32:43.971559718 +0000
+++ b/tb/bdp_chip_tb.sv	2026-12-26 15:27:39.531493815 +0000
@@ -1971,6 +1971,86 @@
   endtask
 
   // ============================================================================
+  // BIST stopping a ping in detection
+  // ============================================================================
+
+  // Core cycles from the end beat at the receive pins to the lanes taking their
+  // first beams: the FIFO crossing, the drain and the first window reads
+  localparam int DETECT_LEAD = 12;
+
+  // Every window full width in the phase method, the slowest solve, with a new
+  // echo in each beam for each ping so that no entry repeats the last frame's
+  function automatic void plan_stop_echoes();
+    longint centre;
+    longint half;
+    longint peak;
+    longint slope;
+    for (int b = 0; b < BEAMS; b++) begin
+      centre = random_range(10000, 30000);
+      half   = random_range(2500, 12000);
+      peak   = random_range(4000, 60000);
+      slope  = random_range(60, 240);
+      plan_echo(b, centre, half, peak, slope, 0, 48, 1);
+    end
+  endfunction
+
+  // A short bist_en pulse in detection, then the next two frames whole
+  task automatic test_bist_stop();
+    int pulse_cycles;
+    int stop_beam;
+    int stop_offset;
+    power_up(0);
+    read_id();
+
+    // The lanes read all 48 offsets of a window, those past the 40 fans with
+    // weight 0, so the BIST first leaves them at a known background
+    run_bist("power-up");
+    set_control(32'h0000_0006);
+    ping_fans = 40;
+    plan_stop_echoes();
+    load_windows(1'b1);
+    ping_and_check("ping before the stop");
+
+    // Pulse length and stop point from the seed. The lanes finish the beams that
+    // they hold, solve included, about 100 core cycles after the rise less the
+    // cycles already spent on them, and a stopped run ends about 10 cycles after
+    // the fall, so the point lies early enough in the beam that the lanes are
+    // still at work when the run has ended.
+    pulse_cycles = random_range(4, 63);
+    stop_beam    = random_range(2, 120);
+    stop_offset  = random_range(0, (pulse_cycles > 41) ? 88 - pulse_cycles : 47);
+    $display("bist_en high for %0d core cycles from cycle %0d of beam %0d of each lane", pulse_cycles,
+             stop_offset, stop_beam);
+
+    plan_stop_echoes();
+    fork
+      send_ping();
+      begin
+        @(end_beat_event);
+        repeat (DETECT_LEAD + 48 * stop_beam + stop_offset) @(negedge core_clk);
+        `CHECK(status[0] === 1'b1, ("stop point past the end of detection"))
+        bist_en = 1'b1;
+        model.bist_start();
+        repeat (pulse_cycles) @(negedge core_clk);
+        bist_en = 1'b0;
+        model.bist_end(14'h0000);
+      end
+    join
+    `CHECK(bist_done === 1'b0, ("bist_done after a run of %0d cycles", pulse_cycles))
+
+    expect_no_frame(100, "stopped ping");
+    check_status("stopped ping");
+    load_windows(1'b1);
+    check_status_register("windows loaded after the stop");
+
+    plan_stop_echoes();
+    ping_and_check("first ping after the stop");
+    plan_stop_echoes();
+    ping_and_check("second ping after the stop");
+    expect_no_frame(2000, "after the second ping");
+  endtask
+
+  // ============================================================================
   // Output clock across core resets
   // ============================================================================
 
@@ -2367,6 +2447,7 @@
       "reset_min":   test_reset_min();
       "reset_fifo":  test_reset_fifo();
       "bist":        test_bist();
+      "bist_stop":   test_bist_stop();
       "reset_clock": test_reset_clock();
       "reset_edge":  test_reset_edge();
       default: begin
