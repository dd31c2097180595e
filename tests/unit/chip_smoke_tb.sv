// ============================================================================
// chip_smoke_tb.sv : directed chip smoke test through the pins
// ============================================================================

`timescale 1ns/1ps

module chip_smoke_tb #(
  parameter int NUM_LANES = 2
);

  // --------------------------------------------------------------------------
  // Clocks and pins
  // --------------------------------------------------------------------------

  localparam realtime CORE_HALF = 4.3475ns;
  localparam realtime RX_HALF   = 5.0ns;
  localparam realtime RING_HALF = 25.0ns;

  localparam logic [6:0] ADDR_ID      = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_TRACK   = 7'h02;
  localparam logic [6:0] ADDR_WINDOW  = 7'h03;
  localparam logic [6:0] ADDR_WINREAD = 7'h04;
  localparam logic [6:0] ADDR_STATUS  = 7'h05;

  localparam int FANS       = 60;
  localparam int FRAME_SIZE = 513;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rx_valid = 1'b0;
  logic [31:0] rx_data = '0;
  logic        ring_cs_n = 1'b1;
  logic        ring_sdi = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_rx_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        bist_en = 1'b0;
  wire         out_clk;
  wire         out_valid;
  wire         out_last;
  wire  [15:0] out_data;
  wire         ring_sdo;
  wire         bist_done;
  wire         bist_fail;
  wire  [4:0]  status;
  wire  [4:0]  obs;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RX_HALF) rx_clk = ~rx_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  bdp_chip u_chip (
    .core_clk   (core_clk),
    .rx_clk     (rx_clk),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .out_clk    (out_clk),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_data   (out_data),
    .ring_clk   (ring_clk),
    .ring_cs_n  (ring_cs_n),
    .ring_sdi   (ring_sdi),
    .ring_sdo   (ring_sdo),
    .rst_core_n (rst_core_n),
    .rst_rx_n   (rst_rx_n),
    .rst_ring_n (rst_ring_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_en    (bist_en),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .status     (status),
    .obs        (obs)
  );

  int errors = 0;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // Watchdog
  initial begin
    #3ms;
    $fatal(1, "watchdog: smoke test did not finish");
  end

  // --------------------------------------------------------------------------
  // Resets at their minimum lengths
  // --------------------------------------------------------------------------

  // Each reset falls after time 0 and rises after its minimum count of its
  // own clock. Assertions wait until the resets have passed their
  // synchronizers, since a random start holds any state before that.
  task automatic reset_all();
    $assertoff;
    #1;
    rst_core_n = 1'b0;
    rst_rx_n   = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        repeat (16) @(posedge core_clk);
        @(negedge core_clk);
        rst_core_n = 1'b1;
      end
      begin
        repeat (16) @(posedge rx_clk);
        @(negedge rx_clk);
        rst_rx_n = 1'b1;
      end
      begin
        repeat (8) @(posedge ring_clk);
        @(negedge ring_clk);
        rst_ring_n = 1'b1;
      end
    join
    $asserton;
    repeat (20) @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Ring host
  // --------------------------------------------------------------------------

  logic [39:0] reply;

  // Driven and sampled at the falling edge; the reply is the bits that
  // ring_sdo shows while the frame shifts.
  task automatic ring_frame(input logic [39:0] bits, input int gap);
    for (int index = 0; index < 40; index++) begin
      @(negedge ring_clk);
      ring_cs_n = 1'b0;
      ring_sdi  = bits[39 - index];
      reply[39 - index] = ring_sdo;
    end
    @(negedge ring_clk);
    ring_cs_n = 1'b1;
    ring_sdi  = 1'b0;
    repeat (gap) @(negedge ring_clk);
  endtask

  // Poll STATUS[5] through the reply's status byte
  task automatic wait_request(input string what);
    int polls;
    polls = 0;
    do begin
      ring_frame({1'b0, ADDR_STATUS, 32'd0}, 1);
      polls++;
    end while (reply[37] && polls < 200);
    check(!reply[37], $sformatf("%s: request still pending", what));
    check(!reply[38], $sformatf("%s: request refused", what));
  endtask

  task automatic ring_write(input logic [6:0] addr, input logic [31:0] data, input string what);
    ring_frame({1'b1, addr, data}, 2);
    wait_request(what);
  endtask

  task automatic ring_read(input logic [6:0] addr, output logic [31:0] data);
    ring_frame({1'b0, addr, 32'd0}, 1);
    ring_frame({1'b0, addr, 32'd0}, 1);
    data = reply[31:0];
  endtask

  task automatic write_window(input int beam, input logic [19:0] entry);
    ring_write(ADDR_WINDOW, {4'd0, 8'(beam), entry}, $sformatf("window %0d", beam));
  endtask

  task automatic expect_window(input int beam, input logic [19:0] entry, input string what);
    logic [31:0] value;
    ring_write(ADDR_WINREAD, {24'd0, 8'(beam)}, $sformatf("winread %0d", beam));
    ring_read(ADDR_WINREAD, value);
    check(value === {1'b1, 3'd0, 8'(beam), entry},
          $sformatf("%s: WINREAD of beam %0d is %h, expected %h", what, beam, value,
                    {1'b1, 3'd0, 8'(beam), entry}));
  endtask

  function automatic logic [19:0] window_entry(input bit method, input int width, input int start);
    return {method, 6'(width), 13'(start)};
  endfunction

  // --------------------------------------------------------------------------
  // Receive bus
  // --------------------------------------------------------------------------

  // Samples of a ping: magnitude, phase and mute of one beat
  logic [15:0] sample_mag   [int];
  logic [11:0] sample_phase [int];
  bit          sample_mute  [int];

  function automatic int sample_key(input int fan, input int beam);
    return fan * 256 + beam;
  endfunction

  task automatic add_sample(input int fan, input int beam, input logic [15:0] mag,
                            input logic [11:0] phase, input bit mute);
    sample_mag[sample_key(fan, beam)]   = mag;
    sample_phase[sample_key(fan, beam)] = phase;
    sample_mute[sample_key(fan, beam)]  = mute;
  endtask

  // Beats change at the falling edge of rx_clk, clear of the input window.
  // The end beat is beam last_beam of the last fan.
  task automatic send_ping(input int fans, input int last_beam);
    logic [31:0] beat;
    int          key;
    for (int fan = 0; fan < fans; fan++) begin
      for (int beam = 0; beam < ((fan == fans - 1) ? last_beam + 1 : 256); beam++) begin
        key  = sample_key(fan, beam);
        beat = '0;
        if (sample_mag.exists(key)) begin
          beat[31:16] = sample_mag[key];
          beat[15:4]  = sample_phase[key];
          beat[3]     = sample_mute[key];
        end
        beat[2] = (beam == 0);
        beat[1] = (fan == fans - 1) && (beam == last_beam);
        beat[0] = (fan == 0) && (beam == 0);
        @(negedge rx_clk);
        rx_valid = 1'b1;
        rx_data  = beat;
      end
    end
    @(negedge rx_clk);
    rx_valid = 1'b0;
    rx_data  = '0;
  endtask

  // --------------------------------------------------------------------------
  // Output frame capture
  // --------------------------------------------------------------------------

  logic [15:0] frame [$];
  int          frames_seen = 0;
  bit          last_misplaced = 0;

  always @(posedge out_clk) begin
    if (out_valid) begin
      frame.push_back(out_data);
      if (out_last) begin
        if (frame.size() != FRAME_SIZE) begin
          last_misplaced = 1;
        end
        frames_seen++;
      end
    end else if (out_last) begin
      last_misplaced = 1;
    end
  end

  function automatic logic [31:0] frame_entry(input int beam);
    return {frame[2 + 2 * beam], frame[1 + 2 * beam]};
  endfunction

  task automatic wait_frame(input int count, input string what);
    int cycles;
    cycles = 0;
    while (frames_seen < count && cycles < 60000) begin
      @(negedge core_clk);
      cycles++;
    end
    check(frames_seen == count, $sformatf("%s: no frame", what));
    check(!last_misplaced, $sformatf("%s: out_last not on word 513", what));
    check(frame.size() == FRAME_SIZE, $sformatf("%s: frame holds %0d words", what, frame.size()));
  endtask

  // Every beam but the listed one must be invalid, with range and quality 0
  task automatic check_frame(input logic [15:0] header, input int beam, input logic [31:0] entry,
                             input string what);
    logic [31:0] value;
    check(frame[0] == header, $sformatf("%s: header %h, expected %h", what, frame[0], header));
    for (int index = 0; index < 256; index++) begin
      value = frame_entry(index);
      if (index == beam) begin
        check(value == entry, $sformatf("%s: beam %0d entry %h, expected %h", what, index, value, entry));
      end else begin
        check(value[31:29] == 3'd0 && value[27:0] == 28'd0,
              $sformatf("%s: beam %0d entry %h, expected invalid", what, index, value));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Observation during detection
  // --------------------------------------------------------------------------

  int detect_cycles = 0;
  int all_busy_cycles = 0;
  int busy_outside = 0;
  bit obs_watch = 0;

  always @(negedge core_clk) begin
    if (obs_watch) begin
      if (obs[4]) begin
        detect_cycles++;
      end
      if (obs[3:0] == 4'((1 << NUM_LANES) - 1)) begin
        all_busy_cycles++;
      end
      if (!obs[4] && obs[3:0] != 4'h0) begin
        busy_outside++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  localparam logic [31:0] ENTRY_CENTROID = {2'd0, 1'b1, 1'b0, 8'd5, 20'd1088};
  localparam logic [31:0] ENTRY_CROSSING = {2'd0, 1'b1, 1'b1, 8'd8, 20'd864};

  logic [31:0] value;

  initial begin
    reset_all();
    frame.delete();
    last_misplaced = 0;

    // Registers
    ring_read(ADDR_ID, value);
    check(value == {24'hBD9000, 4'(NUM_LANES), 4'h0}, $sformatf("ID reads %h", value));
    ring_write(ADDR_CONTROL, 32'h0000_0001, "control");
    ring_write(ADDR_TRACK, {13'd0, 7'd16, 6'd4, 6'd8}, "track");

    // Beam 5 centroid, 4 and 6 disabled around it, 7 past the last sample
    write_window(4, window_entry(0, 0, 0));
    write_window(5, window_entry(0, 20, 10));
    write_window(6, window_entry(1, 0, 12));
    write_window(7, window_entry(0, 20, 100));
    expect_window(4, window_entry(0, 0, 0), "load");
    expect_window(5, window_entry(0, 20, 10), "load");
    expect_window(6, window_entry(1, 0, 12), "load");
    expect_window(7, window_entry(0, 20, 100), "load");

    // Ping 1: one echo at offset 7, a muted one and one past the window
    add_sample(17, 5, 16'h5000, 12'h000, 0);
    add_sample(18, 5, 16'h3000, 12'h000, 1);
    add_sample(40, 5, 16'h7000, 12'h000, 0);
    add_sample(20, 7, 16'h6000, 12'h000, 0);
    obs_watch = 1;
    fork
      send_ping(FANS, 255);
      begin
        repeat (2000) @(negedge core_clk);
        check(status[0], "ping busy low during collection");
      end
    join
    wait_frame(1, "ping 1");
    obs_watch = 0;
    repeat (20) @(negedge core_clk);

    check_frame(16'h0000, 5, ENTRY_CENTROID, "ping 1");
    check(status == 5'b00010, $sformatf("status after ping 1 is %b", status));
    check(detect_cycles >= 12288 / NUM_LANES && detect_cycles * NUM_LANES / 4 <= 4100,
          $sformatf("detection interval of %0d cycles", detect_cycles));
    check(all_busy_cycles >= 12288 / NUM_LANES,
          $sformatf("all lanes busy in %0d cycles only", all_busy_cycles));
    check(busy_outside == 0, $sformatf("lane busy in %0d cycles outside detection", busy_outside));
    $display("ping 1: detection interval %0d cycles, all lanes busy %0d", detect_cycles, all_busy_cycles);

    // Tracker: beam 5 alone valid, c = 1088, width 15, method 1
    expect_window(5, window_entry(1, 15, 10), "tracker after ping 1");
    expect_window(4, window_entry(0, 0, 0), "tracker after ping 1");
    expect_window(6, window_entry(1, 0, 12), "tracker after ping 1");

    // Ping 2: zero crossing between offsets 3 and 4 of the tracked window
    sample_mag.delete();
    sample_phase.delete();
    sample_mute.delete();
    frame.delete();
    add_sample(13, 5, 16'h4000, 12'd100, 0);
    add_sample(14, 5, 16'h4000, -12'sd100, 0);
    send_ping(FANS, 255);
    wait_frame(2, "ping 2");
    repeat (20) @(negedge core_clk);

    check_frame(16'h0100, 5, ENTRY_CROSSING, "ping 2");
    check(status == 5'b00010, $sformatf("status after ping 2 is %b", status));
    expect_window(5, window_entry(1, 15, 6), "tracker after ping 2");

    // Ping 3 ends in beam 100 of its last fan, so fan 58 is its last sample
    // and beam 0 still sees its own window in the first dispatch read
    write_window(0, window_entry(0, 20, 10));
    sample_mag.delete();
    sample_phase.delete();
    sample_mute.delete();
    frame.delete();
    add_sample(17, 0, 16'h5000, 12'h000, 0);
    send_ping(FANS, 100);
    wait_frame(3, "ping 3");
    repeat (20) @(negedge core_clk);

    check_frame(16'h0201, 0, ENTRY_CENTROID, "ping 3");
    check(status == 5'b01010, $sformatf("status after ping 3 is %b", status));

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $error("SMOKE FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
