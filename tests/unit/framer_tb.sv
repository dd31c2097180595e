// ============================================================================
// framer_tb.sv : self-checking testbench of the output framer
// ============================================================================

`timescale 1ns/1ps

module framer_tb;

  // --------------------------------------------------------------------------
  // Clock, reset and options
  // --------------------------------------------------------------------------

  localparam realtime HALF_PERIOD = 4.3475ns;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(HALF_PERIOD) clk = ~clk;

  // Reset falls after time 0 so that every asynchronous reset sees an edge,
  // also when the simulator starts from a random two-state value.
  initial begin
    #1;
    rst_n = 1'b0;
  end

  // Fault injection for showing that the checks bite: 1 corrupts a table word
  // behind the model's back, 2 raises an abort that the expectations ignore,
  // 3 delays the table data by one cycle.
  int fault = 0;
  int errors = 0;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        report_start = 1'b0;
  logic        abort = 1'b0;
  logic        hdr_framing = 1'b0;
  logic        hdr_overrun = 1'b0;
  logic        hdr_overflow = 1'b0;
  logic        detb_en;
  logic [7:0]  detb_addr;
  logic [31:0] det_q;
  logic        rep_valid;
  logic [7:0]  rep_beam;
  logic [31:0] rep_entry;
  logic        report_done;
  logic        out_clk_div;
  logic        out_valid;
  logic        out_last;
  logic [15:0] out_data;

  bdp_framer u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .report_start (report_start),
    .abort        (abort),
    .hdr_framing  (hdr_framing),
    .hdr_overrun  (hdr_overrun),
    .hdr_overflow (hdr_overflow),
    .detb_en      (detb_en),
    .detb_addr    (detb_addr),
    .det_q        (det_q),
    .rep_valid    (rep_valid),
    .rep_beam     (rep_beam),
    .rep_entry    (rep_entry),
    .report_done  (report_done),
    .out_clk_div  (out_clk_div),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_data     (out_data)
  );

  // --------------------------------------------------------------------------
  // Detection buffer model
  // --------------------------------------------------------------------------

  // The macro takes the request at the edge after it is set and the core
  // register holds the word one edge later. Between reads the output carries
  // noise, so that a read taken in the wrong cycle is caught.
  logic [31:0] memory [256];
  logic [31:0] dout;
  logic [31:0] late;

  always @(posedge clk) begin
    if (detb_en) begin
      dout <= memory[detb_addr];
    end else begin
      dout <= $urandom;
    end
    late  <= dout;
    det_q <= (fault == 3) ? late : dout;
  end

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  logic [15:0] expected_words [513];
  logic [31:0] expected_entries [256];
  int          word_count;
  int          rep_count;
  int          done_count;
  bit          in_frame;
  bit          frame_aborted;
  realtime     last_word_time;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // Receiver side: words are taken at the rising edge of the output clock.
  always @(posedge out_clk_div) begin
    if (rst_n) begin
      if (out_valid) begin
        if (!in_frame) begin
          fail("word outside a frame");
        end else if (word_count >= 513) begin
          fail("frame longer than 513 words");
        end else begin
          if (out_data !== expected_words[word_count]) begin
            fail($sformatf("word %0d is %h, expected %h", word_count, out_data,
                           expected_words[word_count]));
          end
          if (out_last !== (word_count == 512)) begin
            fail($sformatf("out_last is %b at word %0d", out_last, word_count));
          end
          word_count++;
          if (word_count == 513) begin
            last_word_time = $time;
          end
        end
      end else begin
        if (out_last) begin
          fail("out_last without out_valid");
        end
        if (in_frame && !frame_aborted && (word_count > 0) && (word_count < 513)) begin
          fail($sformatf("out_valid dropped inside the frame at word %0d", word_count));
        end
      end
    end
  end

  // Launch side: the outputs change only at the core edge at which the
  // output clock falls.
  logic        previous_div;
  logic        previous_rst_n;
  logic [17:0] previous_outputs;

  always @(posedge clk) begin
    previous_div     <= out_clk_div;
    previous_rst_n   <= rst_n;
    previous_outputs <= {out_valid, out_last, out_data};
    #1;
    if (previous_rst_n && ({out_valid, out_last, out_data} !== previous_outputs) && (previous_div !== 1'b1)) begin
      fail("output changed at a rising edge of out_clk");
    end
    if (previous_rst_n && (out_clk_div === previous_div)) begin
      fail("out_clk_div did not toggle");
    end
  end

  always @(posedge clk) begin
    if (rst_n && rep_valid) begin
      if (!in_frame) begin
        fail("tracker entry outside a frame");
      end else if (rep_count >= 256) begin
        fail("more than 256 tracker entries");
      end else begin
        if (rep_beam !== 8'(rep_count)) begin
          fail($sformatf("tracker beam %0d, expected %0d", rep_beam, rep_count));
        end
        if (rep_entry !== expected_entries[rep_count]) begin
          fail($sformatf("tracker entry of beam %0d is %h, expected %h", rep_count, rep_entry,
                         expected_entries[rep_count]));
        end
        rep_count++;
      end
    end
    if (rst_n && report_done) begin
      done_count++;
      if (word_count != 513) begin
        fail($sformatf("report_done after %0d words", word_count));
      end else if (($time - last_word_time) > 3 * 2 * HALF_PERIOD) begin
        fail("report_done late");
      end
    end
    if (rst_n && detb_en && !in_frame) begin
      fail("table read outside a frame");
    end
  end

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  int unsigned frames_sent = 0;

  task automatic load_frame();
    for (int beam = 0; beam < 256; beam++) begin
      memory[beam] = $urandom;
      expected_entries[beam] = memory[beam];
    end
    hdr_framing  = 1'($urandom);
    hdr_overrun  = 1'($urandom);
    hdr_overflow = 1'($urandom);
    expected_words[0] = {8'(frames_sent), 5'b00000, hdr_overflow, hdr_overrun, hdr_framing};
    for (int beam = 0; beam < 256; beam++) begin
      expected_words[1 + 2 * beam] = expected_entries[beam][15:0];
      expected_words[2 + 2 * beam] = expected_entries[beam][31:16];
    end
    if (fault == 1) begin
      int victim = $urandom_range(255);

      memory[victim] ^= 32'h0001_0000;
    end
  endtask

  task automatic start_frame();
    @(negedge clk);
    word_count    = 0;
    rep_count     = 0;
    done_count    = 0;
    in_frame      = 1'b1;
    frame_aborted = 1'b0;
    report_start <= 1'b1;
    @(negedge clk);
    report_start <= 1'b0;
  endtask

  task automatic full_frame();
    load_frame();
    start_frame();
    if (fault == 2) begin
      repeat (600) @(negedge clk);
      abort <= 1'b1;
      @(negedge clk);
      abort <= 1'b0;
    end
    fork
      begin
        wait (done_count != 0);
      end
      begin
        repeat (1200) @(negedge clk);
        fail("no report_done");
      end
    join_any
    disable fork;
    repeat (3) @(negedge clk);
    in_frame = 1'b0;
    if (word_count != 513) begin
      fail($sformatf("frame of %0d words", word_count));
    end
    if (rep_count != 256) begin
      fail($sformatf("%0d tracker entries", rep_count));
    end
    if (done_count != 1) begin
      fail($sformatf("%0d report_done pulses", done_count));
    end
    frames_sent++;
  endtask

  // Abort after a random number of cycles, on either phase of out_clk. No
  // word may be taken at an out_clk edge after the core edge of the abort.
  task automatic aborted_frame(input int delay);
    int words_at_abort;

    load_frame();
    start_frame();
    repeat (delay) @(negedge clk);
    abort <= 1'b1;
    @(negedge clk);
    abort <= 1'b0;
    #1;
    words_at_abort = word_count;
    frame_aborted  = 1'b1;
    if (detb_en) begin
      fail("table read after abort");
    end
    @(negedge clk);
    #1;
    if (out_valid) begin
      fail("out_valid still high one cycle after abort");
    end
    repeat (1200) @(negedge clk);
    if (word_count != words_at_abort) begin
      fail($sformatf("%0d words after abort", word_count - words_at_abort));
    end
    if (done_count != 0) begin
      fail("report_done after abort");
    end
    in_frame = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int gated_edges;

  always @(posedge u_dut.gclk) begin
    gated_edges++;
  end

  initial begin
    int seed;

    void'($value$plusargs("fault=%d", fault));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (16) @(negedge clk);
    rst_n <= 1'b1;
    repeat (7) @(negedge clk);

    full_frame();
    full_frame();
    aborted_frame(40);
    aborted_frame(301);
    aborted_frame($urandom_range(4, 1000));
    full_frame();

    // Idle with the gated clock stopped
    repeat (10) @(negedge clk);
    gated_edges = 0;
    repeat (100) @(negedge clk);
    if (gated_edges != 0) begin
      fail($sformatf("gated clock ran %0d edges while idle", gated_edges));
    end

    for (int count = 0; count < 3; count++) begin
      full_frame();
    end

    if (frames_sent != 6) begin
      fail("frame count");
    end
    if (errors == 0) begin
      $display("PASS framer_tb: %0d full frames, 3 aborted frames", frames_sent);
    end else begin
      $error("FAIL framer_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("FAIL framer_tb: time-out");
    $finish;
  end

endmodule
