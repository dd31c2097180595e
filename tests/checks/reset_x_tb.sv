// ============================================================================
// reset_x_tb.sv : no unknown chip control output after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // --------------------------------------------------------------------------
  // Clocks and pins
  // --------------------------------------------------------------------------

  localparam realtime CORE_HALF = 4.3475ns;
  localparam realtime RX_HALF   = 5.0ns;
  localparam realtime RING_HALF = 25.0ns;

  localparam int CHECK_CYCLES = 400;
  localparam int MAX_REPORTS  = 20;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rx_valid = 1'b0;
  logic [31:0] rx_data = '0;
  logic        ring_cs_n = 1'b1;
  logic        ring_sdi = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_rx_n = 1'b0;
  logic        rst_ring_n = 1'b0;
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

  // --------------------------------------------------------------------------
  // Outputs under check
  // --------------------------------------------------------------------------

  localparam int CONTROLS = 16;

  wire [CONTROLS-1:0] controls = {out_clk, out_valid, out_last, ring_sdo, bist_done, bist_fail,
                                  status, obs};

  function automatic string control_name(input int bit_index);
    string names [CONTROLS];
    names = '{"out_clk", "out_valid", "out_last", "ring_sdo", "bist_done", "bist_fail",
              "status[4]", "status[3]", "status[2]", "status[1]", "status[0]",
              "obs[4]", "obs[3]", "obs[2]", "obs[1]", "obs[0]"};
    return names[CONTROLS - 1 - bit_index];
  endfunction

  // --------------------------------------------------------------------------
  // Watch
  // --------------------------------------------------------------------------

  bit          watching = 1'b0;
  int          misses = 0;
  int          samples = 0;
  int          data_unknown = 0;
  bit [CONTROLS-1:0] missed = '0;

  // Every output change is seen, not only the values at the clock edges
  always @(controls or out_data or watching) begin
    if (watching) begin
      #0;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          misses++;
          missed[index] = 1'b1;
          if (misses <= MAX_REPORTS)
            $error("MISS %s is %b at %0t", control_name(index), controls[index], $realtime);
        end
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        misses++;
        if (misses <= MAX_REPORTS)
          $error("MISS out_data is %h while out_valid is 1 at %0t", out_data, $realtime);
      end
    end
  end

  always @(posedge core_clk) begin
    if (watching) begin
      samples++;
      if ($isunknown(out_data))
        data_unknown++;
    end
  end

  // --------------------------------------------------------------------------
  // Resets at their minimum lengths, then the watch
  // --------------------------------------------------------------------------

  // A start with every output known means the run is not in four states
  int start_unknown = 0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #1ns;
    for (int index = 0; index < CONTROLS; index++)
      if ($isunknown(controls[index]))
        start_unknown++;
    $display("unknown control outputs at the start: %0d of %0d", start_unknown, CONTROLS);
    if (start_unknown == 0)
      $fatal(1, "reset_x_tb FAILED: no output starts unknown");
  end

  initial begin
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
    $display("resets released at %0t", $realtime);

    watching = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    watching = 1'b0;

    $display("watched %0d core cycles from the last reset release", samples);
    $display("out_data unknown in %0d of them (checked only while out_valid is 1)", data_unknown);
    if (misses != 0) begin
      for (int index = 0; index < CONTROLS; index++)
        if (missed[index])
          $display("unknown after reset: %s", control_name(index));
      $fatal(1, "reset_x_tb FAILED: %0d unknown control output values", misses);
    end
    $display("reset_x_tb PASSED: %0d control outputs known for %0d core cycles after reset",
             CONTROLS, samples);
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "reset_x_tb FAILED: watchdog");
  end

endmodule
