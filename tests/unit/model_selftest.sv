// ==============================================================================
// model_selftest.sv : known cases for the reference model
// ==============================================================================

module model_selftest;

  import bdp_model_pkg::*;

  int errors = 0;

  task automatic expect_equal(string name, longint actual, longint expected);
    if (actual != expected) begin
      $error("%s: got %0d, expected %0d", name, actual, expected);
      errors++;
    end else begin
      $display("ok  %-44s %0d", name, actual);
    end
  endtask

  // Crossing in samples, to within 1/64 of the expected value
  task automatic expect_crossing(string name, bit [31:0] detection, int start, real expected);
    real t0;
    t0 = real'(int'(detection[19:0]) - 64 * start) / 64.0;
    if (!detection[29]) begin
      $error("%s: detection invalid, expected %f", name, expected);
      errors++;
    end else if (t0 - expected > 1.0 / 64.0 || expected - t0 > 1.0 / 64.0) begin
      $error("%s: crossing %f, expected %f", name, t0, expected);
      errors++;
    end else begin
      $display("ok  %-44s %f (range %0d, quality %0d)", name, t0, detection[19:0],
               detection[27:20]);
    end
  endtask

  function automatic bit [11:0] wrap_phase(real value);
    int counts = int'($floor(value + 0.5));
    counts = ((counts % 4096) + 4096 + 2048) % 4096 - 2048;
    return 12'(counts);
  endfunction

  function automatic bit [15:0] echo(real t, real centre, real sigma, real peak, real floor_level);
    real x = (t - centre) / sigma;
    return 16'(int'($floor(peak * $exp(-0.5 * x * x) + floor_level + 0.5)));
  endfunction

  // Phase ramp of a given slope through a given zero
  task automatic ramp_case(string name, real slope, real zero, real sigma, real peak,
                           real floor_level);
    sample_t   samples[OFFSETS];
    bit [31:0] detection;
    for (int t = 0; t < OFFSETS; t++) begin
      samples[t].magnitude = echo(t, zero, sigma, peak, floor_level);
      samples[t].phase     = wrap_phase(slope * (t - zero));
    end
    detection = detect_beam(window_entry(1, 48, 100), 48, samples);
    expect_crossing(name, detection, 100, zero);
  endtask

  // ============================================================================
  // Cases
  // ============================================================================

  initial begin
    sample_t   samples[OFFSETS];
    bit [31:0] detection;
    bit [19:0] window;
    bdp_model  model;
    bit [7:0]  angle[16];

    // --------------------------------------------------------------------------
    // Wrapped ramps
    // --------------------------------------------------------------------------
    ramp_case("ramp 205, narrow echo", 205.0, 20.3, 3.0, 30000.0, 0.0);
    ramp_case("ramp 205, wide echo", 205.0, 20.3, 25.0, 20000.0, 2000.0);
    ramp_case("ramp 150, narrow echo", 150.0, 30.7, 3.0, 30000.0, 0.0);
    ramp_case("ramp 150, wide echo", 150.0, 30.7, 25.0, 20000.0, 2000.0);

    // The fit over every sample would land far late
    for (int t = 0; t < OFFSETS; t++) begin
      samples[t].magnitude = echo(t, 20.3, 25.0, 20000.0, 2000.0);
      samples[t].phase     = wrap_phase(205.0 * (t - 20.3));
    end
    detection = detect_beam(window_entry(1, 48, 0), 48, samples);
    expect_equal("ramp 205 is not fitted across the wraps", detection[19:0] > 64 * 22, 0);

    // --------------------------------------------------------------------------
    // Sign change hidden past n
    // --------------------------------------------------------------------------
    for (int t = 0; t < OFFSETS; t++) begin
      samples[t].magnitude = 16'd0;
      samples[t].phase     = 12'd0;
    end
    for (int t = 0; t <= 10; t++) begin
      samples[t].magnitude = 16'd1000;
      samples[t].phase     = 12'(1000 - 300 * t);
    end
    for (int t = 11; t <= 15; t++) begin
      samples[t].magnitude = 16'd3000;
      samples[t].phase     = 12'(1796 - 300 * (t - 11));
    end
    samples[16].magnitude = 16'd3000;
    samples[16].phase     = 12'(-100);
    detection = detect_beam(window_entry(1, 48, 20), 16, samples);
    expect_crossing("n = 16, first segment", detection, 20, 10.0 / 3.0);
    expect_equal("n = 16, t0q", detection[19:0] - 64 * 20, 213);
    expect_equal("n = 16, quality", detection[27:20], 2);
    detection = detect_beam(window_entry(1, 48, 20), 17, samples);
    expect_equal("n = 17, second segment past n - 1", detection[29], 0);
    samples[17].magnitude = 16'd3000;
    samples[17].phase     = 12'(-400);
    detection = detect_beam(window_entry(1, 48, 20), 18, samples);
    expect_equal("n = 18, second segment t0q", detection[19:0] - 64 * 20, 1031);
    expect_equal("n = 18, second segment quality", detection[27:20], 5);

    // --------------------------------------------------------------------------
    // Centroid, quality, sign and range rules
    // --------------------------------------------------------------------------
    for (int t = 0; t < OFFSETS; t++) begin
      samples[t].magnitude = 16'd0;
      samples[t].phase     = 12'd0;
    end
    samples[10].magnitude = 16'hFFFF;
    samples[20].magnitude = 16'hFFFF;
    detection = detect_beam(window_entry(0, 48, 7), 48, samples);
    expect_equal("centroid range", detection[19:0], 64 * 7 + 64 * 15);
    expect_equal("centroid quality", detection[27:20], 31);
    expect_equal("centroid method bit", detection[28], 0);
    detection = detect_beam(window_entry(0, 48, 7), 15, samples);
    expect_equal("centroid with n = 15", detection[19:0], 64 * 7 + 64 * 10);
    detection = detect_beam(window_entry(0, 48, 7), 10, samples);
    expect_equal("centroid with n = 10 is invalid", detection, 32'h0);
    for (int t = 0; t < OFFSETS; t++)
      samples[t].magnitude = 16'hFFFF;
    detection = detect_beam(window_entry(0, 48, 0), 48, samples);
    expect_equal("quality saturates", detection[27:20], 255);
    expect_equal("centroid of a flat window", detection[19:0], 64 * 47 / 2);
    detection = detect_beam(window_entry(1, 0, 0), 0, samples);
    expect_equal("width 0 is invalid with method kept", detection, 32'h1000_0000);

    // Line crossing before offset 0
    for (int t = 0; t < OFFSETS; t++) begin
      samples[t].magnitude = 16'd5000;
      samples[t].phase     = wrap_phase(40.0 * (t + 3.0));
    end
    samples[0].phase = 12'(-20);
    detection = detect_beam(window_entry(1, 48, 0), 48, samples);
    expect_equal("crossing before offset 0 is invalid", detection[29], 0);

    // Line crossing past n - 1
    for (int t = 0; t < OFFSETS; t++) begin
      samples[t].magnitude = 16'd5000;
      samples[t].phase     = wrap_phase(40.0 * (t - 30.5));
    end
    detection = detect_beam(window_entry(1, 48, 0), 48, samples);
    expect_crossing("crossing at 30.5", detection, 0, 30.5);
    samples[35].phase = 12'(-10);
    detection = detect_beam(window_entry(1, 48, 0), 30, samples);
    expect_equal("no sign change inside n is invalid", detection[29], 0);
    samples[29].phase = 12'(5);
    detection = detect_beam(window_entry(1, 48, 0), 30, samples);
    expect_equal("crossing past n - 1 is invalid", detection[29], 0);

    // Muted offsets are skipped by the segment search
    for (int t = 0; t < OFFSETS; t++) begin
      samples[t].magnitude = 16'd8000;
      samples[t].phase     = wrap_phase(100.0 * (t - 24.25));
    end
    samples[24].magnitude = 16'd0;
    samples[24].phase     = 12'h800;
    detection = detect_beam(window_entry(1, 48, 3), 48, samples);
    expect_crossing("muted sample inside the segment", detection, 3, 24.25);

    // --------------------------------------------------------------------------
    // Range beside the end of the ping
    // --------------------------------------------------------------------------
    for (int t = 0; t < OFFSETS; t++) begin
      samples[t].magnitude = echo(t, 40.5, 2.0, 40000.0, 0.0);
      samples[t].phase     = wrap_phase(120.0 * (t - 40.5));
    end
    detection = detect_beam(window_entry(0, 48, 8144), 48, samples);
    expect_crossing("start 8,144, centroid", detection, 8144, 40.5);
    detection = detect_beam(window_entry(1, 48, 8144), 48, samples);
    expect_crossing("start 8,144, phase", detection, 8144, 40.5);
    expect_equal("range above 2^19", detection[19:0] > 524287 - 1024, 1);

    // --------------------------------------------------------------------------
    // Tracker
    // --------------------------------------------------------------------------
    for (int k = 0; k < 16; k++)
      angle[k] = 8'(64 + 4 * k);
    window = track_window(0, window_entry(1, 48, 100), make_detection(1, 0, 9, 6400),
                          make_detection(1, 0, 9, 6400), make_detection(1, 0, 9, 7040),
                          TRACK_RESET, angle);
    expect_equal("tracker beam 0 width", window_width(window), 48);
    expect_equal("tracker beam 0 start", window_start(window), 100 - 24);
    expect_equal("tracker beam 0 method", window[19], 1);
    window = track_window(130, window_entry(1, 10, 5), make_detection(1, 0, 9, 64 * 301),
                          make_detection(0, 0, 0, 0), make_detection(1, 0, 9, 64 * 310),
                          TRACK_RESET, angle);
    expect_equal("tracker mean of two, start", window_start(window), 305 - 16);
    expect_equal("tracker mean of two, width", window_width(window), 32);
    expect_equal("tracker near nadir, method", window[19], 0);
    window = track_window(130, window_entry(1, 0, 5), make_detection(1, 0, 9, 64 * 301),
                          make_detection(1, 0, 0, 99), make_detection(1, 0, 9, 64 * 310),
                          TRACK_RESET, angle);
    expect_equal("tracker keeps width 0", window, window_entry(1, 0, 5));
    window = track_window(7, window_entry(0, 63, 5), make_detection(0, 0, 9, 64 * 301),
                          make_detection(0, 0, 0, 99), make_detection(0, 0, 9, 64 * 310),
                          TRACK_RESET, angle);
    expect_equal("tracker keeps a beam with no valid neighbour", window,
                 window_entry(0, 63, 5));
    window = track_window(255, window_entry(0, 63, 5), make_detection(1, 0, 9, 524000),
                          make_detection(1, 0, 0, 524287), make_detection(1, 0, 9, 3),
                          32'h0000_0030, angle);
    expect_equal("tracker clamps the start", window_start(window), 8192 - 48);
    expect_equal("tracker width saturates at 48", window_width(window), 48);
    window = track_window(5, window_entry(0, 63, 5), make_detection(1, 0, 9, 100),
                          make_detection(1, 0, 0, 64), make_detection(1, 0, 9, 3),
                          32'h0000_0001 | (32'd20 << 6), angle);
    expect_equal("tracker clamps at 0 and takes Wmin", window, window_entry(1, 20, 0));

    // --------------------------------------------------------------------------
    // Framing and last_sample
    // --------------------------------------------------------------------------
    model = new();
    model.windows[40] = window_entry(0, 48, 1000);
    model.windows[41] = window_entry(0, 48, 452);
    model.windows[42] = window_entry(1, 48, 480);
    for (int f = 0; f < 2000; f++)
      for (int b = 0; b < BEAMS; b++) begin
        if (f == 500 && b == 77)
          continue;
        model.gate_beat(make_beat(16'(1000 + b + (f % 40) * 50), wrap_phase(90.0 * (f - 490.5)),
                                  0, b == 0, f == 1999 && b == 255, f == 0 && b == 0));
      end
    expect_equal("lost beat in fan 500: last_sample", model.last_sample(), 499);
    expect_equal("lost beat in fan 500: framing error", model.framing_last, 1);
    expect_equal("beam 40 at start 1,000 is invalid", model.detections[40][29], 0);
    expect_equal("beam 41 at start 452 is valid", model.detections[41][29], 1);
    expect_equal("beam 41 centroid over 48 samples", model.detections[41][19:0], 30365);
    expect_equal("beam 41 quality", model.detections[41][27:20], 23);
    expect_crossing("beam 42 truncated to n = 20", model.detections[42], 480, 10.5);

    model = new();
    model.windows[3] = window_entry(0, 48, 8144);
    model.windows[4] = window_entry(1, 48, 8144);
    for (int f = 0; f < 8300; f++)
      for (int b = 0; b < BEAMS; b++)
        model.gate_beat(make_beat(echo(f, 8184.5, 2.0, 40000.0, 0.0),
                                  wrap_phase(120.0 * (f - 8184.5)), 0, b == 0,
                                  f == 8299 && b == 255, f == 0 && b == 0));
    expect_equal("8,300 fans: last_sample", model.last_sample(), 8191);
    expect_equal("8,300 fans: framing error", model.framing_last, 1);
    expect_crossing("8,300 fans: beam 3", model.detections[3], 8144, 40.5);
    expect_crossing("8,300 fans: beam 4", model.detections[4], 8144, 40.5);

    // Short fan, long fan and a ping start during collection
    model = new();
    model.windows[9] = window_entry(0, 48, 0);
    for (int f = 0; f < 6; f++)
      for (int b = 0; b < BEAMS; b++) begin
        if (f == 3 && b == 200) begin
          model.gate_beat(make_beat(16'd500, 12'd0, 0, 1, 0, 0));
          break;
        end
        model.gate_beat(make_beat(16'd500, 12'd0, 0, b == 0, 0, f == 0 && b == 0));
      end
    expect_equal("short fan: last_sample", model.last_sample(), 2);
    model.gate_beat(make_beat(16'd500, 12'd0, 0, 0, 1, 0));
    expect_equal("short fan: ends at the end beat", model.phase, BUSY);
    expect_equal("short fan: centroid", model.detections[9][19:0], 64);
    model.report_done();

    for (int f = 0; f < 4; f++)
      for (int b = 0; b < BEAMS + (f == 1); b++)
        model.gate_beat(make_beat(16'd500, 12'd0, 0, b == 0, 0, f == 0 && b == 0));
    expect_equal("long fan: last_sample", model.last_sample(), 1);
    model.gate_beat(make_beat(16'd500, 12'd0, 0, 1, 0, 1));
    expect_equal("ping start in collection: overrun", model.overrun, 1);
    expect_equal("ping start in collection: ends it", model.phase, BUSY);
    expect_equal("ping start in collection: framing error", model.framing_last, 1);

    // --------------------------------------------------------------------------
    // Ring requests
    // --------------------------------------------------------------------------
    model = new();
    model.start_ping();
    expect_equal("request in collection accepted",
                 model.ring_write(REG_WINDOW, {4'h0, 8'd5, window_entry(0, 48, 980)}), 1);
    expect_equal("second request refused", model.ring_write(REG_TRACK, 32'h1234), 0);
    expect_equal("refused request keeps the copy", model.ring_track, TRACK_RESET);
    expect_equal("window not applied in flight", model.windows[5], 20'h0);
    model.end_collection();
    model.report_done();
    expect_equal("window applied after report", model.windows[5], window_entry(0, 48, 980));

    $display("%0d errors", errors);
    if (errors == 0)
      $display("MODEL SELFTEST PASS");
    else
      $display("MODEL SELFTEST FAIL");
    $finish;
  end

endmodule
