// ============================================================================
// fifo_tb.sv : receive FIFO testbench, resets across the flush handshake
// ============================================================================

`timescale 1ns / 1ps

module fifo_tb;

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    return low + (next_random() % (high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  real         rx_half;
  real         core_half;
  logic        rx_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever #(rx_half) rx_clk = !rx_clk;
  end

  initial begin
    wait (clocks_on);
    #(core_half * 0.37);
    forever #(core_half) core_clk = !core_clk;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        rx_valid = 1'b0;
  logic [31:0] rx_data = 32'd0;
  logic        pop = 1'b0;
  logic        head_valid;
  logic [31:0] head_data;
  logic        flushing;
  logic        overflow_event;

  bdp_rx_fifo dut (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .flushing       (flushing),
    .overflow_event (overflow_event)
  );

  // --------------------------------------------------------------------------
  // Beat source
  // --------------------------------------------------------------------------

  function automatic logic [31:0] encode(input int unsigned sequence_number);
    logic [23:0] value;
    value = sequence_number[23:0];
    return {value, value[7:0] ^ value[15:8] ^ value[23:16] ^ 8'hA5};
  endfunction

  int unsigned next_sequence = 1;
  int unsigned valid_percent = 90;

  always @(negedge rx_clk) begin
    if (pick(1, 100) <= valid_percent) begin
      rx_valid <= 1'b1;
      rx_data  <= encode(next_sequence);
      next_sequence = next_sequence + 1;
    end else begin
      rx_valid <= 1'b0;
      rx_data  <= 32'hDEAD_BEEF;
    end
  end

  // --------------------------------------------------------------------------
  // Beat sink and checks
  // --------------------------------------------------------------------------

  // The beats already queued pass before the dropped ones, so a gap may be
  // read up to a FIFO depth after an overflow pulse or a stall.
  int unsigned pop_percent = 100;
  int unsigned minimum_valid = 0;
  int unsigned last_read = 0;
  int unsigned read_count = 0;
  int unsigned overflow_count = 0;
  int unsigned error_count = 0;
  logic        gap_allowed = 1'b1;
  int unsigned reads_since_overflow = 1000;
  int unsigned stalls = 0;
  logic        flushing_last = 1'b1;

  // Drops seen at the write side also open the gap window, because two drops
  // in one core cycle leave no pulse where rx_clk is the faster clock.
  always @(posedge rx_clk) begin
    if (dut.capture_valid && dut.write_state == 2'd0 && dut.write_full) begin
      reads_since_overflow = 0;
    end
  end

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 10) begin
      $display("%t FAIL %s", $realtime, message);
    end
  endtask

  // No beat on the bus before the flush level falls may be read after it
  always @(negedge flushing) begin
    minimum_valid = next_sequence;
  end

  always @(negedge core_clk) begin
    logic        take;
    int unsigned sequence_number;

    if (flushing && !flushing_last) begin
      gap_allowed = 1'b1;
    end
    flushing_last = flushing;

    if (overflow_event) begin
      overflow_count++;
      reads_since_overflow = 0;
    end

    if (flushing && head_valid) begin
      fail("head valid during flush");
    end

    take = (pick(1, 100) <= pop_percent);
    if (take && head_valid) begin
      sequence_number = {8'd0, head_data[31:8]};
      if ($isunknown(head_data)) begin
        fail("unknown head data");
      end else if (head_data != encode(sequence_number)) begin
        fail($sformatf("corrupt beat %h", head_data));
      end else if (sequence_number < minimum_valid) begin
        fail($sformatf("false beat %0d read after flush (first valid %0d)", sequence_number, minimum_valid));
      end else if (sequence_number <= last_read) begin
        fail($sformatf("beat %0d read again or out of order after %0d", sequence_number, last_read));
      end else if (sequence_number != last_read + 1 && !gap_allowed && reads_since_overflow > 24) begin
        fail($sformatf("beat lost without flush or overflow: %0d after %0d", sequence_number, last_read));
      end
      last_read   = sequence_number;
      gap_allowed = 1'b0;
      reads_since_overflow++;
      read_count++;
    end
    pop <= take;
  end

  // Trace of the handshake
  logic trace_on;
  initial trace_on = $test$plusargs("trace");

  always @(rx_rst_n or core_rst_n or flushing or dut.write_state or overflow_event) begin
    if (trace_on) begin
      $display("%t rx_rst_n %b core_rst_n %b flushing %b write_state %0d overflow %b last_read %0d next %0d",
               $realtime, rx_rst_n, core_rst_n, flushing, dut.write_state, overflow_event, last_read, next_sequence);
    end
  end

  // --------------------------------------------------------------------------
  // Reset drivers
  // --------------------------------------------------------------------------

  task automatic pulse_rx_reset(input int unsigned cycles);
    @(posedge rx_clk);
    rx_rst_n <= 1'b0;
    repeat (cycles) @(posedge rx_clk);
    rx_rst_n <= 1'b1;
  endtask

  task automatic pulse_core_reset(input int unsigned cycles);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic pulse_reset(input int unsigned which);
    case (which)
      0: pulse_rx_reset(pick(16, 40));
      1: pulse_core_reset(pick(16, 40));
      default: begin
        fork
          pulse_rx_reset(pick(16, 40));
          pulse_core_reset(pick(16, 40));
        join
      end
    endcase
  endtask

  // Handshake phases at which the second reset is launched
  function automatic logic at_phase(input int unsigned phase);
    case (phase)
      0: return dut.write_state == 2'd1;
      1: return dut.write_state == 2'd2;
      2: return dut.write_state == 2'd3 && dut.flush_level;
      3: return dut.write_state == 2'd3 && !dut.flush_level;
      4: return dut.flush_level && dut.request_seen && !dut.flush_request_core;
      5: return dut.flush_level && !dut.request_seen;
      default: return !dut.flush_level && dut.write_state == 2'd0;
    endcase
  endfunction

  task automatic wait_drained(input int unsigned limit);
    int unsigned count;
    count = 0;
    while (flushing && count < limit) begin
      @(posedge core_clk);
      count++;
    end
    if (flushing) begin
      fail("flush did not finish");
    end
  endtask

  task automatic traffic(input int unsigned cycles);
    int unsigned reads_before;
    reads_before = read_count;
    pop_percent   = 100;
    valid_percent = pick(rate_limit / 2, rate_limit);
    repeat (cycles) @(posedge core_clk);
    if (read_count == reads_before) begin
      fail("no beat passed after the flush");
    end

    // Core stalls so the FIFO fills and overflows
    if (pick(0, 2) == 0) begin
      pop_percent = 0;
      repeat (pick(20, 60)) @(posedge rx_clk);
      stalls++;
      reads_since_overflow = 0;
      pop_percent = 100;
      repeat (cycles) @(posedge core_clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int unsigned seed;
  int unsigned hits [7];
  int unsigned rate_limit;

  initial begin
    int unsigned phase;
    int unsigned first;
    int unsigned second;
    int unsigned waited;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5677;
    void'(next_random());
    rx_half   = 0.5 * (4.0 + real'(pick(0, 1600)) / 100.0);
    core_half = 0.5 * (4.0 + real'(pick(0, 1600)) / 100.0);
    $display("seed %0d: rx_clk period %0.2f ns, core_clk period %0.2f ns", seed, 2.0 * rx_half, 2.0 * core_half);
    clocks_on = 1'b1;

    // Beats arrive slower than the core reads, as on the chip
    rate_limit = int'(100.0 * rx_half / (1.15 * core_half));
    if (rate_limit > 100) begin
      rate_limit = 100;
    end
    valid_percent = rate_limit;

    // Power-up with both resets
    fork
      pulse_rx_reset(pick(16, 30));
      pulse_core_reset(pick(16, 30));
    join
    wait_drained(400);
    traffic(200);

    for (int iteration = 0; iteration < 140; iteration++) begin
      phase  = iteration % 7;
      first  = pick(0, 2);
      second = pick(0, 2);
      fork
        pulse_reset(first);
        begin
          waited = 0;
          while (!at_phase(phase) && waited < 2000) begin
            @(negedge core_clk);
            waited++;
          end
          if (at_phase(phase)) begin
            hits[phase]++;
          end
          repeat (pick(0, 2)) @(posedge core_clk);
          pulse_reset(second);
        end
      join
      wait_drained(400);
      traffic(pick(60, 200));
    end

    for (int index = 0; index < 7; index++) begin
      $display("phase %0d reached %0d times", index, hits[index]);
      if (hits[index] == 0) begin
        fail($sformatf("phase %0d never reached", index));
      end
    end
    // Two drops within one core cycle cancel in the toggle, so the pulse
    // count is checked only where beats come slower than the core reads.
    if (overflow_count == 0 && stalls != 0 && rx_half >= core_half) begin
      fail("no overflow seen");
    end

    $display("reads %0d, overflow events %0d, errors %0d", read_count, overflow_count, error_count);
    if (error_count != 0) begin
      $error("fifo_tb FAILED");
    end else begin
      $display("fifo_tb PASSED");
    end
    $finish;
  end

endmodule
