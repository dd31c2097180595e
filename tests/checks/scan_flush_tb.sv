// ============================================================================
// scan_flush_tb.sv : pattern flush through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  // --------------------------------------------------------------------------
  // Pins in shift mode
  // --------------------------------------------------------------------------

  localparam int      CHAINS    = 8;
  localparam realtime TEST_HALF = 20.0ns;
  localparam int      MARK_AT   = 16;
  localparam int      MARK_BITS = 8;
  localparam int      TAIL      = 200;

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
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // rx_clk and ring_clk stay low: the test clock muxes must take every
  // domain from the core clock pad
  bit running = 1'b0;
  always #(TEST_HALF) if (running) core_clk = ~core_clk;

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

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // 0011 repeated, with a marker that holds the chain number; 111 never occurs
  // in the repeat, so the marker is found at exactly one shift
  function automatic logic [MARK_BITS-1:0] marker(input int chain);
    return {4'b1110, 3'(chain), 1'b0};
  endfunction

  function automatic logic stream(input int chain, input int cycle);
    if (cycle >= MARK_AT && cycle < MARK_AT + MARK_BITS)
      return marker(chain)[MARK_BITS - 1 - (cycle - MARK_AT)];
    return cycle % 4 >= 2;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  int   length [CHAINS];
  logic seen   [CHAINS][$];
  int   failed_chains = 0;

  initial begin
    int longest;
    int total;

    $timeformat(-9, 3, " ns", 0);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan_flush_tb FAILED: no length given for chain %0d (+chain_length_%0d=N)",
               chain, chain);
      longest = length[chain] > longest ? length[chain] : longest;
    end
    total = longest + TAIL;

    // Inputs change and outputs are sampled at the falling edge, half a period
    // from the rising edge that shifts
    running = 1'b1;
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(out_data[chain]);
        rx_data[chain] = stream(chain, cycle);
      end
    end
    @(negedge core_clk);
    for (int chain = 0; chain < CHAINS; chain++)
      seen[chain].push_back(out_data[chain]);
    running = 1'b0;

    // Bit n in leaves at sample n + length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int misses;
      int first_miss;
      int found_at;

      misses = 0;
      first_miss = -1;
      for (int cycle = 0; cycle + length[chain] < seen[chain].size(); cycle++) begin
        if (seen[chain][cycle + length[chain]] !== stream(chain, cycle)) begin
          misses++;
          if (first_miss < 0)
            first_miss = cycle;
        end
      end

      found_at = -1;
      for (int shift = 0; shift + MARK_AT + MARK_BITS <= seen[chain].size(); shift++) begin
        logic [MARK_BITS-1:0] window;
        for (int index = 0; index < MARK_BITS; index++)
          window[MARK_BITS - 1 - index] = seen[chain][MARK_AT + shift + index];
        if (window === marker(chain) && found_at < 0)
          found_at = shift;
      end

      if (misses == 0) begin
        $display("chain %0d: rx_data[%0d] to out_data[%0d], %0d cycles, %0d bits delivered",
                 chain, chain, chain, length[chain], seen[chain].size() - length[chain]);
      end else begin
        failed_chains++;
        $error("MISS chain %0d: rx_data[%0d] to out_data[%0d], %0d of %0d bits wrong from bit %0d, marker %s (expected after %0d)",
               chain, chain, chain, misses, seen[chain].size() - length[chain], first_miss,
               found_at < 0 ? "never seen" : $sformatf("seen after %0d cycles", found_at),
               length[chain]);
      end
    end

    if (failed_chains != 0)
      $fatal(1, "scan_flush_tb FAILED: %0d of %0d chains", failed_chains, CHAINS);
    $display("scan_flush_tb PASSED: %0d chains flushed", CHAINS);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "scan_flush_tb FAILED: watchdog");
  end

endmodule
