// ============================================================================
// tracker_tb.sv : self-checking testbench of the window tracker
// ============================================================================

`timescale 1ns/1ps

module tracker_tb;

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

  // Fault injection for showing that the checks bite: 1 turns one window of
  // width 49 to 0 behind the model's back, 2 delays the table data by one
  // cycle, 3 sends the detections with beam 255 missing.
  int fault = 0;
  int errors = 0;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic             tracker_en = 1'b1;
  logic [5:0]       wref = 6'd32;
  logic [5:0]       wmin = 6'd8;
  logic [6:0]       nadir_hw = 7'd2;
  logic [15:0][7:0] angle;
  logic             report_start = 1'b0;
  logic             abort = 1'b0;
  logic             rep_valid = 1'b0;
  logic [7:0]       rep_beam = '0;
  logic [31:0]      rep_entry = '0;
  logic             winb_en;
  logic [7:0]       winb_addr;
  logic [31:0]      win_q;
  logic             wina_en;
  logic [7:0]       wina_addr;
  logic [31:0]      wina_din;
  logic             busy;

  bdp_tracker u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .tracker_en   (tracker_en),
    .wref         (wref),
    .wmin         (wmin),
    .nadir_hw     (nadir_hw),
    .angle        (angle),
    .report_start (report_start),
    .abort        (abort),
    .rep_valid    (rep_valid),
    .rep_beam     (rep_beam),
    .rep_entry    (rep_entry),
    .winb_en      (winb_en),
    .winb_addr    (winb_addr),
    .win_q        (win_q),
    .wina_en      (wina_en),
    .wina_addr    (wina_addr),
    .wina_din     (wina_din),
    .busy         (busy)
  );

  // --------------------------------------------------------------------------
  // Window table model
  // --------------------------------------------------------------------------

  // Port B returns the word in the core register two edges after the request
  // and noise otherwise. Port A writes at the edge after the request.
  logic [31:0] table_words [256];
  logic [31:0] dout;
  logic [31:0] late;
  int          reads [256];
  int          writes [256];

  always @(posedge clk) begin
    if (winb_en) begin
      dout <= table_words[winb_addr];
      reads[winb_addr]++;
    end else begin
      dout <= $urandom;
    end
    late  <= dout;
    win_q <= (fault == 2) ? late : dout;
    if (wina_en) begin
      table_words[wina_addr] <= wina_din;
      writes[wina_addr]++;
    end
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && (winb_en || wina_en) && !busy) begin
      fail("table access while not busy");
    end
    if (rst_n && (winb_en || wina_en) && !tracker_en) begin
      fail("table access with the tracker disabled");
    end
  end

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  logic [31:0] detections [256];

  // Cases that every run must reach
  int cover_width [4];
  int cover_valid [4];
  int cover_low_clamp;
  int cover_high_clamp;
  int cover_edge;

  function automatic logic [31:0] reference_window(input int beam, input logic [31:0] old_word);
    int ranges [$];
    int neighbours [3];
    int centre;
    int distance;
    int factor;
    int floor_width;
    int width;
    int start;
    int method;

    if (!tracker_en) begin
      return old_word;
    end
    if (old_word[18:13] == 0) begin
      if (detections[beam][29]) begin
        cover_width[0]++;
      end
      return old_word;
    end
    neighbours[0] = (beam == 0) ? 0 : beam - 1;
    neighbours[1] = beam;
    neighbours[2] = (beam == 255) ? 255 : beam + 1;
    foreach (neighbours[index]) begin
      if (detections[neighbours[index]][29]) begin
        ranges.push_back(int'(detections[neighbours[index]][19:0]));
      end
    end
    cover_valid[ranges.size()]++;
    if (ranges.size() != 0) begin
      case (old_word[18:13])
        6'd48:   cover_width[1]++;
        6'd49:   cover_width[2]++;
        6'd63:   cover_width[3]++;
        default: ;
      endcase
      if ((beam == 0) || (beam == 255)) begin
        cover_edge++;
      end
    end
    case (ranges.size())
      0: return old_word;
      1: centre = ranges[0];
      2: centre = (ranges[0] + ranges[1]) / 2;
      default: begin
        ranges.sort();
        centre = ranges[1];
      end
    endcase
    distance    = (beam < 128) ? 127 - beam : beam - 128;
    factor      = int'(angle[distance / 8]);
    floor_width = (wmin == 0) ? 1 : int'(wmin);
    width       = (int'(wref) * factor) / 64;
    if (width < floor_width) begin
      width = floor_width;
    end
    if (width > 48) begin
      width = 48;
    end
    start = centre / 64 - width / 2;
    if (start < 0) begin
      start = 0;
      cover_low_clamp++;
    end
    if (start > 8192 - width) begin
      start = 8192 - width;
      cover_high_clamp++;
    end
    method = (distance < int'(nadir_hw)) ? 0 : 1;
    return {12'd0, 1'(method), 6'(width), 13'(start)};
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  typedef enum {RANDOM, LOW, HIGH, SPARSE, EDGES} pattern_t;

  task automatic make_windows();
    for (int beam = 0; beam < 256; beam++) begin
      logic [5:0] width;

      case ($urandom_range(7))
        0:       width = 6'd0;
        1:       width = 6'd48;
        2:       width = 6'd49;
        3:       width = 6'd63;
        default: width = 6'($urandom_range(63));
      endcase
      table_words[beam] = {12'd0, 1'($urandom), width, 13'($urandom)};
    end
  endtask

  task automatic make_detections(input pattern_t pattern);
    for (int beam = 0; beam < 256; beam++) begin
      logic [19:0] range;
      logic        valid;

      case (pattern)
        LOW:     range = 20'($urandom_range(1600));
        HIGH:    range = 20'($urandom_range(524287, 524287 - 2000));
        default: range = 20'($urandom_range(524287));
      endcase
      case (pattern)
        SPARSE:  valid = ($urandom_range(3) == 0);
        EDGES:   valid = (beam < 2) || (beam > 253) ? 1'($urandom) : 1'b1;
        default: valid = ($urandom_range(9) != 0);
      endcase
      detections[beam] = {2'b00, valid, 1'($urandom), 8'($urandom), range};
      if (!valid && ($urandom_range(1) == 0)) begin
        detections[beam][27:0] = '0;
      end
    end
  endtask

  task automatic make_config();
    for (int group = 0; group < 16; group++) begin
      angle[group] = 8'($urandom);
    end
    wref     = 6'($urandom);
    wmin     = ($urandom_range(3) == 0) ? 6'd0 : 6'($urandom);
    nadir_hw = ($urandom_range(3) == 0) ? 7'd127 : 7'($urandom);
  endtask

  // Entries come as the framer sends them: a burst at the start, then about
  // one every four cycles, with random gaps.
  task automatic send_entries();
    for (int beam = 0; beam < 256; beam++) begin
      if ((fault == 3) && (beam == 255)) begin
        break;
      end
      rep_valid <= 1'b1;
      rep_beam  <= 8'(beam);
      rep_entry <= detections[beam];
      @(negedge clk);
      rep_valid <= 1'b0;
      rep_entry <= $urandom;
      if ((beam > 3) && ($urandom_range(7) != 0)) begin
        repeat ($urandom_range(5)) @(negedge clk);
      end
    end
  endtask

  task automatic run_pass(input pattern_t pattern, input bit enabled);
    logic [31:0] expected [256];
    int          expected_writes;

    make_detections(pattern);
    tracker_en = enabled;
    for (int beam = 0; beam < 256; beam++) begin
      expected[beam] = reference_window(beam, table_words[beam]);
      reads[beam]    = 0;
      writes[beam]   = 0;
    end
    if (fault == 1) begin
      for (int beam = 0; beam < 256; beam++) begin
        if (table_words[beam][18:13] == 6'd49) begin
          table_words[beam][18:13] = 6'd0;
          break;
        end
      end
    end

    @(negedge clk);
    report_start <= 1'b1;
    @(negedge clk);
    report_start <= 1'b0;
    #1;
    if (!busy) begin
      fail("busy not raised by report_start");
    end
    repeat (4) @(negedge clk);
    send_entries();
    fork
      begin
        wait (!busy);
      end
      begin
        repeat (40) @(negedge clk);
        fail("busy stuck after the last entry");
      end
    join_any
    disable fork;
    repeat (2) @(negedge clk);

    expected_writes = 0;
    for (int beam = 0; beam < 256; beam++) begin
      if (table_words[beam] !== expected[beam]) begin
        fail($sformatf("beam %0d window %h, expected %h", beam, table_words[beam], expected[beam]));
      end
      if (reads[beam] != (enabled ? 1 : 0)) begin
        fail($sformatf("beam %0d read %0d times", beam, reads[beam]));
      end
      if (writes[beam] > 1) begin
        fail($sformatf("beam %0d written %0d times", beam, writes[beam]));
      end
      expected_writes += writes[beam];
    end
    $display("pass %s tracker_en=%0b wref=%0d wmin=%0d nadir=%0d: %0d windows written",
             pattern.name(), enabled, wref, wmin, nadir_hw, expected_writes);
  endtask

  // Abort halfway: busy falls at once and the table sees no further access.
  task automatic aborted_pass();
    make_detections(RANDOM);
    tracker_en = 1'b1;
    @(negedge clk);
    report_start <= 1'b1;
    @(negedge clk);
    report_start <= 1'b0;
    for (int beam = 0; beam < 100; beam++) begin
      rep_valid <= 1'b1;
      rep_beam  <= 8'(beam);
      rep_entry <= detections[beam];
      @(negedge clk);
      rep_valid <= 1'b0;
      repeat (3) @(negedge clk);
    end
    abort <= 1'b1;
    @(negedge clk);
    abort <= 1'b0;
    #1;
    if (busy || winb_en || wina_en) begin
      fail("tracker active after abort");
    end
    repeat (20) @(negedge clk);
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
    for (int group = 0; group < 16; group++) begin
      angle[group] = 8'(64 + 4 * group);
    end

    repeat (16) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);

    // Reset configuration, two pings on one table
    make_windows();
    run_pass(RANDOM, 1'b1);
    run_pass(RANDOM, 1'b1);

    // Clamps at both ends, sparse and edge detections
    make_windows();
    run_pass(LOW, 1'b1);
    make_windows();
    run_pass(HIGH, 1'b1);
    make_windows();
    run_pass(SPARSE, 1'b1);
    make_windows();
    run_pass(EDGES, 1'b1);

    // Tracker disabled
    make_windows();
    run_pass(RANDOM, 1'b0);

    // Abort, then a normal pass
    aborted_pass();
    make_windows();
    run_pass(RANDOM, 1'b1);

    // Idle with the gated clock stopped
    gated_edges = 0;
    repeat (50) @(negedge clk);
    if (gated_edges != 0) begin
      fail($sformatf("gated clock ran %0d edges while idle", gated_edges));
    end

    // Width limits: Wmin of 0 taken as 1, and the cap at 48
    wref = 6'd0;
    wmin = 6'd0;
    make_windows();
    run_pass(RANDOM, 1'b1);
    wref = 6'd63;
    wmin = 6'd63;
    make_windows();
    run_pass(HIGH, 1'b1);
    wmin = 6'd1;
    for (int group = 0; group < 16; group++) begin
      angle[group] = 8'd255;
    end
    make_windows();
    run_pass(LOW, 1'b1);

    // Random configurations
    for (int count = 0; count < 12; count++) begin
      make_config();
      make_windows();
      run_pass(pattern_t'($urandom_range(4)), 1'b1);
    end

    foreach (cover_width[index]) begin
      if (cover_width[index] == 0) begin
        fail($sformatf("width case %0d never reached", index));
      end
    end
    foreach (cover_valid[index]) begin
      if (cover_valid[index] == 0) begin
        fail($sformatf("no beam with %0d valid detections", index));
      end
    end
    if ((cover_low_clamp == 0) || (cover_high_clamp == 0) || (cover_edge == 0)) begin
      fail("clamp or edge case never reached");
    end
    $display("cases: widths 0/48/49/63 %0d/%0d/%0d/%0d, valid 0..3 %0d/%0d/%0d/%0d, clamps %0d/%0d, edges %0d",
             cover_width[0], cover_width[1], cover_width[2], cover_width[3],
             cover_valid[0], cover_valid[1], cover_valid[2], cover_valid[3],
             cover_low_clamp, cover_high_clamp, cover_edge);

    if (errors == 0) begin
      $display("PASS tracker_tb");
    end else begin
      $error("FAIL tracker_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("FAIL tracker_tb: time-out");
    $finish;
  end

endmodule
