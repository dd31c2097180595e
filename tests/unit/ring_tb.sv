// ============================================================================
// ring_tb.sv : register ring frames and requests into the core
// ============================================================================

`timescale 1ns / 1ps

module ring_tb;

  localparam int NUM_LANES = 4;

  localparam logic [6:0] ADDR_ID      = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_TRACK   = 7'h02;
  localparam logic [6:0] ADDR_WINDOW  = 7'h03;
  localparam logic [6:0] ADDR_WINREAD = 7'h04;
  localparam logic [6:0] ADDR_STATUS  = 7'h05;
  localparam logic [6:0] ADDR_BIST    = 7'h06;
  localparam logic [6:0] ADDR_ANGLE   = 7'h10;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_cs_n = 1'b1;
  logic ring_sdi = 1'b0;
  logic ring_sdo;

  logic        req;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [31:0] req_data;
  logic        ack;
  logic [31:0] ack_data;
  logic [8:0]  core_status;
  logic [13:0] bist_pass = 14'h2A5C;

  logic            apply_request;
  logic            apply_grant;
  logic            winb_en;
  logic [7:0]      winb_addr;
  logic [31:0]     win_q;
  logic            wina_en;
  logic [7:0]      wina_addr;
  logic [31:0]     wina_din;
  logic            tracker_en;
  logic [1:0]      obs_sel;
  logic [5:0]      wref;
  logic [5:0]      wmin;
  logic [6:0]      nadir_hw;
  logic [15:0][7:0] angle;
  logic            overrun_event;
  logic            overflow_event;
  logic            overrun_flag;
  logic            overflow_flag;

  int errors = 0;

  always #25.0 ring_clk = ~ring_clk;
  logic core_clock_run = 1'b1;

  // The core clock can be held low to stretch a handshake
  always #4.3475 begin
    if (core_clock_run || core_clk) begin
      core_clk = ~core_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Ring and core registers
  // --------------------------------------------------------------------------

  bdp_ring #(.NUM_LANES(NUM_LANES)) u_ring (
    .ring_clk    (ring_clk),
    .rst_n       (ring_rst_n),
    .ring_cs_n   (ring_cs_n),
    .ring_sdi    (ring_sdi),
    .ring_sdo    (ring_sdo),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_data    (req_data),
    .ack         (ack),
    .ack_data    (ack_data),
    .core_status (core_status),
    .bist_pass   (bist_pass)
  );

  bdp_core_regs #(.NUM_LANES(NUM_LANES)) u_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .ack            (ack),
    .ack_data       (ack_data),
    .apply_request  (apply_request),
    .apply_grant    (apply_grant),
    .winb_en        (winb_en),
    .winb_addr      (winb_addr),
    .win_q          (win_q),
    .wina_en        (wina_en),
    .wina_addr      (wina_addr),
    .wina_din       (wina_din),
    .tracker_en     (tracker_en),
    .obs_sel        (obs_sel),
    .wref           (wref),
    .wmin           (wmin),
    .nadir_hw       (nadir_hw),
    .angle          (angle),
    .overrun_event  (overrun_event),
    .overflow_event (overflow_event),
    .overrun_flag   (overrun_flag),
    .overflow_flag  (overflow_flag)
  );

  // --------------------------------------------------------------------------
  // Core model: sequencer grant, window table, status
  // --------------------------------------------------------------------------

  logic        core_busy = 1'b0;
  logic        grant_dice = 1'b0;
  logic        event_at_clear = 1'b0;
  logic        overrun_pulse = 1'b0;
  logic        overflow_pulse = 1'b0;
  logic [31:0] table_mem [256];
  logic [31:0] table_dout;

  always @(posedge core_clk) begin
    grant_dice <= ($urandom_range(0, 3) != 0);
  end

  assign apply_grant    = apply_request && !core_busy && grant_dice;
  assign overrun_event  = overrun_pulse || (event_at_clear && apply_grant);
  assign overflow_event = overflow_pulse || (event_at_clear && apply_grant);
  assign core_status    = {2'b00, 2'b00, overflow_flag, 1'b0, overrun_flag, 1'b0, core_busy};

  // Port A writes at the edge after its enable, port B reads likewise and the
  // core registers the word one edge later
  always @(posedge core_clk) begin
    if (wina_en) begin
      table_mem[wina_addr] <= wina_din;
    end
    if (winb_en) begin
      table_dout <= table_mem[winb_addr];
    end
    win_q <= table_dout;
  end

  // Every table write carries a pair that the host sent in one frame
  logic [31:0] window_sent [$];

  always @(posedge core_clk) begin
    if (wina_en) begin
      automatic logic found = 1'b0;
      foreach (window_sent[index]) begin
        if ((window_sent[index][27:20] == wina_addr) &&
            ({12'd0, window_sent[index][19:0]} == wina_din)) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        $error("table write %h at %0d was never sent", wina_din, wina_addr);
        errors++;
      end
    end
  end

  // Request data is stable whenever the core may read it
  logic        core_reading_past = 1'b0;
  logic [39:0] request_past;

  always @(posedge core_clk) begin
    if (core_reading_past && (u_regs.state != 2'd0) &&
        ({req_write, req_addr, req_data} !== request_past)) begin
      $error("request data changed while the core was serving it");
      errors++;
    end
    core_reading_past <= (u_regs.state != 2'd0);
    request_past      <= {req_write, req_addr, req_data};
  end

  // The ring changes request data only while req and its synchronized ack
  // were low before the edge
  logic        ring_busy_past = 1'b0;
  logic [39:0] ring_request_past;

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_busy_past &&
        ({req_write, req_addr, req_data} !== ring_request_past)) begin
      $error("request data changed with req or ack high");
      errors++;
    end
    ring_busy_past    <= req || u_ring.ack_sync;
    ring_request_past <= {req_write, req_addr, req_data};
  end

  // --------------------------------------------------------------------------
  // Host
  // --------------------------------------------------------------------------

  logic [39:0] last_reply;

  // The host drives on the falling edge and reads ring_sdo there. A frame of
  // another length sends the low bits of a longer vector.
  task automatic shift_long_frame(input logic [79:0] bits, input int length, input int gap);
    for (int index = 0; index < length; index++) begin
      @(negedge ring_clk);
      ring_cs_n = 1'b0;
      ring_sdi  = bits[length - 1 - index];
      if (index < 40) begin
        last_reply[39 - index] = ring_sdo;
      end
    end
    @(negedge ring_clk);
    ring_cs_n = 1'b1;
    ring_sdi  = 1'b0;
    repeat (gap) @(negedge ring_clk);
  endtask

  task automatic shift_frame(input logic [39:0] bits, input int length, input int gap);
    shift_long_frame({40'd0, bits}, length, gap);
  endtask

  task automatic write_reg(input logic [6:0] addr, input logic [31:0] data);
    shift_frame({1'b1, addr, data}, 40, 2);
  endtask

  task automatic read_reg(input logic [6:0] addr, output logic [31:0] data);
    shift_frame({1'b0, addr, 32'd0}, 40, 1);
    shift_frame({1'b0, addr, 32'd0}, 40, 1);
    data = last_reply[31:0];
  endtask

  task automatic expect_reg(input logic [6:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(addr, value);
    if (value !== expected) begin
      $error("%s: register %h reads %h, expected %h", what, addr, value, expected);
      errors++;
    end
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] value;
    int          polls = 0;
    do begin
      read_reg(ADDR_STATUS, value);
      polls++;
    end while (value[5] && (polls < 200));
    if (value[5]) begin
      $error("%s: request still pending", what);
      errors++;
    end
  endtask

  task automatic write_request(input logic [6:0] addr, input logic [31:0] data, input string what);
    if (addr == ADDR_WINDOW) begin
      window_sent.push_back(data);
    end
    write_reg(addr, data);
    wait_idle(what);
  endtask

  task automatic write_request_nowait(input logic [6:0] addr, input logic [31:0] data);
    if (addr == ADDR_WINDOW) begin
      window_sent.push_back(data);
    end
    write_reg(addr, data);
  endtask

  task automatic ring_reset();
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
  endtask

  task automatic check_ring_reset_values(input string what);
    expect_reg(ADDR_CONTROL, 32'h0000_0001, what);
    expect_reg(ADDR_TRACK, 32'h0001_0220, what);
    expect_reg(ADDR_WINREAD, 32'h0000_0000, what);
    expect_reg(ADDR_ANGLE + 7'd5, 32'd84, what);
  endtask

  // --------------------------------------------------------------------------
  // Handshake length
  // --------------------------------------------------------------------------

  realtime accept_time;
  realtime longest_request = 0.0;
  logic    timing_request = 1'b0;

  always @(posedge ring_clk) begin
    if (u_ring.accept) begin
      accept_time = $realtime;
    end
  end

  always @(negedge u_ring.pending) begin
    if (timing_request && ring_rst_n && (($realtime - accept_time) > longest_request)) begin
      longest_request = $realtime - accept_time;
    end
  end

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  int request_count = 0;

  always @(posedge req) begin
    request_count++;
  end

  initial begin
    logic [31:0] value;
    logic [31:0] entry;
    int          requests_before;
    int          handshake_cycles;

    foreach (table_mem[index]) begin
      table_mem[index] = 32'd0;
    end

    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (2) @(posedge ring_clk);

    // Reset values
    shift_frame({1'b0, ADDR_ID, 32'd0}, 40, 1);
    if (last_reply !== 40'd0) begin
      $error("first reply %h, expected 0", last_reply);
      errors++;
    end
    expect_reg(ADDR_ID, 32'hBD90_0040, "reset");
    expect_reg(ADDR_CONTROL, 32'h0000_0001, "reset");
    expect_reg(ADDR_TRACK, 32'h0001_0220, "reset");
    expect_reg(ADDR_WINDOW, 32'h0000_0000, "reset");
    expect_reg(ADDR_WINREAD, 32'h0000_0000, "reset");
    expect_reg(ADDR_STATUS, 32'h0000_0000, "reset");
    expect_reg(ADDR_BIST, 32'h0000_2A5C, "reset");
    expect_reg(7'h07, 32'h0000_0000, "reset");
    expect_reg(7'h20, 32'h0000_0000, "reset");
    for (int k = 0; k < 16; k++) begin
      expect_reg(ADDR_ANGLE + 7'(k), 32'(64 + 4 * k), "reset");
      if (angle[k] !== 8'(64 + 4 * k)) begin
        $error("core angle %0d reset %0d", k, angle[k]);
        errors++;
      end
    end
    if ((tracker_en !== 1'b1) || (obs_sel !== 2'd0) || (wref !== 6'd32) ||
        (wmin !== 6'd8) || (nadir_hw !== 7'd16) || overrun_flag || overflow_flag) begin
      $error("core reset values wrong");
      errors++;
    end

    // Writes and read-back
    timing_request = 1'b1;
    write_request(ADDR_CONTROL, 32'h0000_0105, "control");
    expect_reg(ADDR_CONTROL, 32'h0000_0005, "control");
    if ((tracker_en !== 1'b1) || (obs_sel !== 2'd2)) begin
      $error("core control not applied");
      errors++;
    end
    write_request(ADDR_TRACK, 32'hFFF5_A5A5, "track");
    expect_reg(ADDR_TRACK, 32'h0005_A5A5, "track");
    if ((wref !== 6'h25) || (wmin !== 6'h16) || (nadir_hw !== 7'h5A)) begin
      $error("core track not applied: %h %h %h", wref, wmin, nadir_hw);
      errors++;
    end
    for (int k = 0; k < 16; k++) begin
      write_request(ADDR_ANGLE + 7'(k), 32'(8'hA0 + k), "angle");
    end
    for (int k = 0; k < 16; k++) begin
      expect_reg(ADDR_ANGLE + 7'(k), 32'(8'hA0 + k), "angle");
      if (angle[k] !== 8'(8'hA0 + k)) begin
        $error("core angle %0d not applied", k);
        errors++;
      end
    end
    write_request(ADDR_WINDOW, {4'hF, 8'd0, 20'hABCDE}, "window");
    write_request(ADDR_WINDOW, {4'h0, 8'd77, 20'h12345}, "window");
    write_request(ADDR_WINDOW, {4'h0, 8'd255, 20'hFFFFF}, "window");
    expect_reg(ADDR_WINDOW, 32'd0, "window");
    if ((table_mem[0] !== 32'h000A_BCDE) || (table_mem[77] !== 32'h0001_2345) ||
        (table_mem[255] !== 32'h000F_FFFF)) begin
      $error("window table not written");
      errors++;
    end
    write_request(ADDR_WINREAD, 32'd77, "winread");
    expect_reg(ADDR_WINREAD, {1'b1, 3'd0, 8'd77, 20'h12345}, "winread");
    write_request(ADDR_WINREAD, 32'hFFFF_FF00, "winread");
    expect_reg(ADDR_WINREAD, {1'b1, 3'd0, 8'd0, 20'hABCDE}, "winread");
    timing_request = 1'b0;
    handshake_cycles = int'(longest_request / 50.0) + 1;
    $display("longest request with the core idle: %0.1f ns", longest_request);

    // WINREAD reads done clear until the result returns
    core_busy = 1'b1;
    write_reg(ADDR_WINREAD, 32'd255);
    expect_reg(ADDR_WINREAD, {1'b0, 3'd0, 8'd255, 20'd0}, "winread pending");
    core_busy = 1'b0;
    wait_idle("winread pending");
    expect_reg(ADDR_WINREAD, {1'b1, 3'd0, 8'd255, 20'hFFFFF}, "winread pending");

    // Frames of the wrong length
    requests_before = request_count;
    // Each would write CONTROL if the ring took its last 40 bits, or its
    // first 40
    shift_long_frame({40'd0, 1'b1, ADDR_CONTROL, 32'h0000_0000}, 41, 2);
    shift_long_frame({1'b1, ADDR_CONTROL, 32'h0000_0000, 1'b1, ADDR_CONTROL, 32'h0000_0000}, 80, 2);
    shift_long_frame({41'd0, 1'b1, ADDR_CONTROL, 31'h0000_0000}, 39, 2);
    shift_long_frame({40'd0, 1'b1, ADDR_CONTROL, 32'h0000_0000}, 1, 2);
    repeat (20) @(posedge ring_clk);
    if (request_count != requests_before) begin
      $error("a frame of the wrong length made a request");
      errors++;
    end
    expect_reg(ADDR_CONTROL, 32'h0000_0005, "wrong length");
    if ((tracker_en !== 1'b1) || (obs_sel !== 2'd2)) begin
      $error("a frame of the wrong length changed the core");
      errors++;
    end

    // A request while one is pending is refused
    core_busy = 1'b1;
    write_reg(ADDR_TRACK, 32'h0001_1111);
    read_reg(ADDR_STATUS, value);
    if (value[6:5] !== 2'b01) begin
      $error("pending: STATUS %h", value);
      errors++;
    end
    write_reg(ADDR_CONTROL, 32'h0000_0000);
    read_reg(ADDR_STATUS, value);
    if ((value[6:5] !== 2'b11) || (last_reply[38:37] !== 2'b11)) begin
      $error("refused: STATUS %h, reply %h", value, last_reply);
      errors++;
    end
    expect_reg(ADDR_CONTROL, 32'h0000_0005, "refused");
    repeat (40) @(posedge core_clk);
    if ((wref !== 6'h25) || (obs_sel !== 2'd2)) begin
      $error("core changed while the request was pending");
      errors++;
    end
    core_busy = 1'b0;
    wait_idle("refused");
    if ((wref !== 6'h11) || (wmin !== 6'h04) || (nadir_hw !== 7'h11) || (obs_sel !== 2'd2)) begin
      $error("pending request not applied, or refused one applied");
      errors++;
    end
    read_reg(ADDR_STATUS, value);
    if (value[6] !== 1'b1) begin
      $error("refused flag not sticky");
      errors++;
    end
    write_reg(ADDR_STATUS, 32'h0000_00BF);
    read_reg(ADDR_STATUS, value);
    if (value[6] !== 1'b1) begin
      $error("refused flag cleared without bit 6");
      errors++;
    end
    write_reg(ADDR_STATUS, 32'h0000_0040);
    read_reg(ADDR_STATUS, value);
    if (value[6:5] !== 2'b00) begin
      $error("refused flag not cleared: STATUS %h", value);
      errors++;
    end

    // Sticky flags and the clear
    @(posedge core_clk);
    overrun_pulse  <= 1'b1;
    overflow_pulse <= 1'b1;
    @(posedge core_clk);
    overrun_pulse  <= 1'b0;
    overflow_pulse <= 1'b0;
    read_reg(ADDR_STATUS, value);
    if (value[4:0] !== 5'b10100) begin
      $error("flags: STATUS %h", value);
      errors++;
    end
    write_request(ADDR_CONTROL, 32'h0000_0101, "clear");
    read_reg(ADDR_STATUS, value);
    if ((value[4:0] !== 5'b00000) || overrun_flag || overflow_flag) begin
      $error("clear: STATUS %h", value);
      errors++;
    end
    expect_reg(ADDR_CONTROL, 32'h0000_0001, "clear");
    event_at_clear = 1'b1;
    write_request(ADDR_CONTROL, 32'h0000_0101, "clear with event");
    event_at_clear = 1'b0;
    if (!overrun_flag || !overflow_flag) begin
      $error("an event in the cycle of the clear was lost");
      errors++;
    end
    write_request(ADDR_CONTROL, 32'h0000_0101, "clear");
    if (overrun_flag || overflow_flag) begin
      $error("second clear failed");
      errors++;
    end

    // Ring reset at every cycle of a request handshake
    for (int offset = 0; offset <= handshake_cycles + 2; offset++) begin
      automatic logic [7:0] beam = 8'(offset);
      automatic logic [31:0] old_entry = table_mem[beam];

      entry = {4'd0, beam, 20'($urandom)};
      if (offset % 2 == 0) begin
        window_sent.push_back(entry);
        shift_frame({1'b1, ADDR_WINDOW, entry}, 40, 0);
      end else begin
        shift_frame({1'b1, ADDR_WINREAD, 32'(beam)}, 40, 0);
      end
      repeat (offset) @(posedge ring_clk);
      ring_reset();
      check_ring_reset_values("ring reset");
      wait_idle("ring reset");
      if ((offset % 2 == 0) && (table_mem[beam] !== old_entry) &&
          (table_mem[beam] !== {12'd0, entry[19:0]})) begin
        $error("ring reset at %0d: beam %0d holds %h", offset, beam, table_mem[beam]);
        errors++;
      end

      // The next request completes
      entry = {4'd0, beam, 20'($urandom)};
      write_request(ADDR_WINDOW, entry, "after ring reset");
      write_request(ADDR_WINREAD, 32'(beam), "after ring reset");
      expect_reg(ADDR_WINREAD, {1'b1, 3'd0, beam, entry[19:0]}, "after ring reset");
    end

    // A ring reset while the core holds its acknowledge: the next request
    // waits for the acknowledge to drop
    core_busy = 1'b1;
    write_request_nowait(ADDR_WINDOW, {4'd0, 8'd9, 20'h0F0F0});
    core_busy = 1'b0;
    wait (ack);
    @(negedge core_clk);
    core_clock_run = 1'b0;
    ring_reset();
    write_request_nowait(ADDR_WINDOW, {4'd0, 8'd9, 20'h5A5A5});
    repeat (20) @(posedge ring_clk);
    core_clock_run = 1'b1;
    wait_idle("acknowledge held");
    read_reg(ADDR_STATUS, value);
    if (value[6] !== 1'b1) begin
      $error("acknowledge held: the write after the ring reset was not refused");
      errors++;
    end
    write_reg(ADDR_STATUS, 32'h0000_0040);
    write_request(ADDR_WINDOW, {4'd0, 8'd9, 20'h5A5A5}, "acknowledge held");
    write_request(ADDR_WINREAD, 32'd9, "acknowledge held");
    expect_reg(ADDR_WINREAD, {1'b1, 3'd0, 8'd9, 20'h5A5A5}, "acknowledge held");
    if (table_mem[9] !== 32'h0005_A5A5) begin
      $error("acknowledge held: table holds %h", table_mem[9]);
      errors++;
    end

    // A core reset in a handshake serves the request once more
    core_busy = 1'b1;
    write_reg(ADDR_TRACK, 32'h0000_0041);
    repeat (10) @(posedge core_clk);
    core_busy = 1'b0;
    wait (u_regs.state == 2'd2);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (16) @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait_idle("core reset");
    if ((wref !== 6'h01) || (wmin !== 6'h01) || (tracker_en !== 1'b1) || (obs_sel !== 2'd0)) begin
      $error("core reset: request not served again");
      errors++;
    end
    write_request(ADDR_WINREAD, 32'd77, "core reset");
    expect_reg(ADDR_WINREAD, {1'b1, 3'd0, 8'd77, 20'h12345}, "core reset");

    if (errors == 0) begin
      $display("ring_tb: 1 passed, 0 failed");
    end else begin
      $display("ring_tb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "ring_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "ring_tb: time-out");
  end

endmodule
