// ============================================================================
// bdp_lane_tb.sv : self-checking unit bench of the detector lane
// ============================================================================

`timescale 1ns/1ps

module bdp_lane_tb #(
  parameter int NUM_LANES = 4,
  parameter int LANE      = 1
);

  localparam int  BANKS          = 12 / NUM_LANES;
  localparam int  WORDS_PER_BANK = 24 / BANKS;
  localparam int  BEAMS          = 256 / NUM_LANES;
  localparam real HALF_PERIOD    = 4.3475;

  // --------------------------------------------------------------------------
  // Lane under test
  // --------------------------------------------------------------------------

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   desc_valid = 1'b0;
  logic [7:0]             desc_beam = '0;
  logic [12:0]            desc_start = '0;
  logic [5:0]             desc_n = '0;
  logic                   desc_method = 1'b0;
  logic                   desc_take;
  logic [BANKS-1:0]       hist_ren;
  logic [8:0]             hist_addr;
  logic [BANKS-1:0][63:0] hist_dout = '0;
  logic                   det_valid;
  logic [7:0]             det_beam;
  logic [31:0]            det_entry;
  logic                   det_ack = 1'b0;
  logic                   busy;

  always #(HALF_PERIOD) clk = ~clk;

  bdp_lane #(
    .NUM_LANES (NUM_LANES),
    .LANE      (LANE)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .desc_valid  (desc_valid),
    .desc_beam   (desc_beam),
    .desc_start  (desc_start),
    .desc_n      (desc_n),
    .desc_method (desc_method),
    .desc_take   (desc_take),
    .hist_ren    (hist_ren),
    .hist_addr   (hist_addr),
    .hist_dout   (hist_dout),
    .det_valid   (det_valid),
    .det_beam    (det_beam),
    .det_entry   (det_entry),
    .det_ack     (det_ack),
    .busy        (busy)
  );

  // --------------------------------------------------------------------------
  // Behavioural history banks: capture at the edge, data 6.7 ns later
  // --------------------------------------------------------------------------

  logic [63:0]      bank_mem [BANKS][512];
  logic [BANKS-1:0] read_request = '0;
  logic [8:0]       read_address = '0;
  int               cycle = 0;
  int               read_count = 0;
  int               first_read = -1;
  int               last_read = -1;
  int               errors = 0;
  int               checks = 0;
  int               valid_count [2] = '{0, 0};
  int               entry_count [2] = '{0, 0};

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Lane outputs are sampled at the falling edge
  always @(negedge clk) begin
    read_request = hist_ren;
    read_address = hist_addr;
    if (rst_n && (hist_ren != '0)) begin
      if (!$onehot(hist_ren)) begin
        $error("read enable not one-hot: %b", hist_ren);
        errors++;
      end
      read_count++;
      if (first_read < 0) begin
        first_read = cycle;
      end
      last_read = cycle;
    end
  end

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (read_request[bank]) begin
        hist_dout[bank] <= #6.7 bank_mem[bank][read_address];
      end
    end
  end

  // Busy record for the bubble check
  bit busy_at [int];

  always @(negedge clk) begin
    busy_at[cycle] = busy;
  end

  // --------------------------------------------------------------------------
  // Beams of one round
  // --------------------------------------------------------------------------

  logic [15:0]        beam_mag   [BEAMS][48];
  logic signed [11:0] beam_phase [BEAMS][48];
  int                 beam_start [BEAMS];
  int                 beam_n     [BEAMS];
  bit                 beam_method[BEAMS];
  real                beam_t0    [BEAMS];
  string              beam_name  [BEAMS];
  logic [31:0]        beam_expect[BEAMS];
  int                 beam_count;

  // --------------------------------------------------------------------------
  // Reference from spec section 7
  // --------------------------------------------------------------------------

  typedef struct {
    longint s;
    longint st;
    longint stt;
    longint sp;
    longint stp;
    bit     change;
  } sums_t;

  function automatic logic [31:0] reference_entry(input int j);
    sums_t               current;
    sums_t               best;
    bit                  best_valid;
    bit                  have_prev;
    int                  prev_phase;
    int                  w;
    int                  p;
    bit                  fit_ok;
    sums_t               fit;
    logic signed [127:0] num;
    logic signed [127:0] den;
    logic signed [127:0] num_abs;
    logic signed [127:0] den_abs;
    logic signed [127:0] t0q;
    bit                  valid;
    logic [7:0]          quality;
    logic [19:0]         range;

    current    = '{0, 0, 0, 0, 0, 0};
    best       = '{0, 0, 0, 0, 0, 0};
    best_valid = 0;
    have_prev  = 0;
    prev_phase = 0;

    for (int t = 0; t < 48; t++) begin
      w = int'(beam_mag[j][t]);
      p = int'(beam_phase[j][t]);
      if ((t < beam_n[j]) && (w != 0)) begin
        if (beam_method[j] && have_prev && ((p - prev_phase > 2048) || (p - prev_phase < -2048))) begin
          if (current.change && (!best_valid || (current.s > best.s))) begin
            best       = current;
            best_valid = 1;
          end
          current = '{0, 0, 0, 0, 0, 0};
        end else if (have_prev && ((p < 0) != (prev_phase < 0))) begin
          current.change = 1;
        end
        current.s   += longint'(w);
        current.st  += longint'(w) * t;
        current.stt += longint'(w) * t * t;
        current.sp  += longint'(w) * p;
        current.stp += longint'(w) * t * p;
        prev_phase = p;
        have_prev  = 1;
      end
    end

    if (beam_method[j]) begin
      if (current.change && (!best_valid || (current.s > best.s))) begin
        best       = current;
        best_valid = 1;
      end
      fit    = best;
      fit_ok = best_valid;
      num    = 128'(fit.st) * 128'(fit.stp) - 128'(fit.stt) * 128'(fit.sp);
      den    = 128'(fit.s) * 128'(fit.stp) - 128'(fit.st) * 128'(fit.sp);
    end else begin
      fit    = current;
      fit_ok = (current.s != 0);
      num    = 128'(fit.st);
      den    = 128'(fit.s);
    end

    valid = fit_ok && (den != 0);
    if (valid && (num != 0) && ((num < 0) != (den < 0))) begin
      valid = 0;
    end
    num_abs = (num < 0) ? -num : num;
    den_abs = (den < 0) ? -den : den;
    t0q     = valid ? (64 * num_abs) / den_abs : 0;
    if (valid && (t0q > 64 * (beam_n[j] - 1))) begin
      valid = 0;
    end

    quality = (fit.s / 4096 > 255) ? 8'd255 : 8'(fit.s / 4096);
    range   = 20'(64 * beam_start[j] + t0q);
    return {2'b00, valid, beam_method[j], valid ? quality : 8'd0, valid ? range : 20'd0};
  endfunction

  // --------------------------------------------------------------------------
  // Beam builders
  // --------------------------------------------------------------------------

  function automatic logic signed [11:0] wrap_phase(input real value);
    int v;
    v = int'(value);
    v = ((v + 2048) % 4096 + 4096) % 4096 - 2048;
    return 12'(v);
  endfunction

  function automatic void set_beam(input int j, input int start, input int n, input bit method,
                                   input string name, input real t0);
    beam_start[j]  = start;
    beam_n[j]      = n;
    beam_method[j] = method;
    beam_name[j]   = name;
    beam_t0[j]     = t0;
  endfunction

  // Phase ramp with wraps; echo of width 0 (flat) or a triangle
  function automatic void ramp_beam(input int j, input real slope, input real zero,
                                    input int peak, input int echo_width);
    int m;
    for (int t = 0; t < 48; t++) begin
      beam_phase[j][t] = wrap_phase(slope * (real'(t) - zero));
      if (echo_width == 0) begin
        m = peak;
      end else begin
        m = peak - (peak / echo_width) * ((t > int'(zero)) ? t - int'(zero) : int'(zero) - t);
        if (m < 300) begin
          m = 300;
        end
      end
      beam_mag[j][t] = 16'(m);
    end
  endfunction

  function automatic void random_beam(input int j);
    int  mode;
    int  slope;
    int  zero;
    int  muted;
    int  peak;
    mode  = $urandom_range(0, 5);
    slope = $urandom_range(20, 600) * (($urandom_range(0, 1) == 1) ? 1 : -1);
    zero  = $urandom_range(0, 47);
    muted = $urandom_range(0, 40);
    peak  = $urandom_range(1, 65535);
    for (int t = 0; t < 48; t++) begin
      case (mode)
        0: beam_phase[j][t] = 12'($urandom);
        1: beam_phase[j][t] = 12'(($urandom_range(0, 1) == 1) ? 2047 : -2048);
        2: beam_phase[j][t] = 12'($urandom_range(0, 900));
        default: beam_phase[j][t] = wrap_phase(real'(slope) * (real'(t) - real'(zero)) +
                                               real'($urandom_range(0, 60)) - 30.0);
      endcase
      if ($urandom_range(0, 99) < muted) begin
        beam_mag[j][t] = 16'd0;
      end else if (mode == 4) begin
        beam_mag[j][t] = 16'($urandom_range(1, 65535));
      end else begin
        beam_mag[j][t] = 16'($urandom_range(1, peak));
      end
    end
    set_beam(j, $urandom_range(0, 8191), $urandom_range(0, 48), $urandom_range(0, 1) == 1,
             "random", -1.0);
  endfunction

  // --------------------------------------------------------------------------
  // Round: fill the banks, feed descriptors, collect and check results
  // --------------------------------------------------------------------------

  task automatic fill_banks();
    int word;
    int bank;
    int address;
    for (int j = 0; j < beam_count; j++) begin
      for (int offset = 0; offset < 48; offset++) begin
        word    = offset / 2;
        bank    = word % BANKS;
        address = j * WORDS_PER_BANK + word / BANKS;
        bank_mem[bank][address][32*(offset%2) +: 32] = {4'd0, beam_phase[j][offset], beam_mag[j][offset]};
      end
      beam_expect[j] = reference_entry(j);
    end
  endtask

  task automatic drive_descriptors(input bit back_to_back);
    for (int j = 0; j < beam_count; j++) begin
      if (!back_to_back) begin
        repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 70) : 0) @(posedge clk);
        #1;
      end
      desc_valid  = 1'b1;
      desc_beam   = 8'(LANE + NUM_LANES * j);
      desc_start  = 13'(beam_start[j]);
      desc_n      = 6'(beam_n[j]);
      desc_method = beam_method[j];
      do begin
        @(negedge clk);
      end while (!desc_take);
      @(posedge clk);
      #1;
      if (!back_to_back || (j == beam_count - 1)) begin
        desc_valid = 1'b0;
      end
    end
  endtask

  task automatic check_result(input int j);
    int t0q;
    checks++;
    entry_count[beam_method[j]]++;
    if (beam_expect[j][29]) begin
      valid_count[beam_method[j]]++;
    end
    if (det_beam != 8'(LANE + NUM_LANES * j)) begin
      $error("beam %0d (%s): det_beam %0d", j, beam_name[j], det_beam);
      errors++;
    end
    if (det_entry !== beam_expect[j]) begin
      $error("beam %0d (%s) n %0d method %0d: entry %h expected %h", j, beam_name[j],
             beam_n[j], beam_method[j], det_entry, beam_expect[j]);
      errors++;
    end
    if (beam_t0[j] >= 0.0) begin
      t0q = int'(det_entry[19:0]) - 64 * beam_start[j];
      if (!det_entry[29] || (real'(t0q) / 64.0 - beam_t0[j] > 1.0 / 64.0) ||
          (beam_t0[j] - real'(t0q) / 64.0 > 1.0 / 64.0)) begin
        $error("beam %0d (%s): t0 %f valid %0d, expected %f", j, beam_name[j],
               real'(t0q) / 64.0, det_entry[29], beam_t0[j]);
        errors++;
      end else begin
        $display("case %s: t0 = %0.3f (t0q %0d) expected %0.2f", beam_name[j],
                 real'(t0q) / 64.0, t0q, beam_t0[j]);
      end
    end
  endtask

  task automatic collect_results(input bit prompt);
    for (int j = 0; j < beam_count; j++) begin
      do begin
        @(negedge clk);
      end while (!det_valid);
      if (!prompt) begin
        repeat ($urandom_range(0, 8)) @(negedge clk);
      end
      check_result(j);
      det_ack = 1'b1;
      @(posedge clk);
      #1;
      det_ack = 1'b0;
    end
  endtask

  task automatic run_round(input string name, input bit back_to_back);
    int bubbles;
    int reads_before;
    int take_cycle;
    fill_banks();
    reads_before = read_count;
    first_read   = -1;
    fork
      drive_descriptors(back_to_back);
      collect_results(back_to_back);
    join
    repeat (4) @(posedge clk);
    if (read_count - reads_before != 24 * beam_count) begin
      $error("round %s: %0d reads for %0d beams", name, read_count - reads_before, beam_count);
      errors++;
    end
    if (back_to_back) begin
      bubbles = 0;
      for (int c = first_read; c <= last_read; c++) begin
        if (!busy_at[c]) begin
          bubbles++;
        end
      end
      if (bubbles != 0) begin
        $error("round %s: busy low in %0d cycles between reads", name, bubbles);
        errors++;
      end
      if (last_read - first_read != 2 * (24 * beam_count - 1)) begin
        $error("round %s: reads span %0d cycles", name, last_read - first_read);
        errors++;
      end
      $display("round %s: %0d beams, reads from cycle %0d to %0d, busy bubbles %0d",
               name, beam_count, first_read, last_read, bubbles);
    end
    take_cycle = cycle;
    if (busy || det_valid) begin
      $error("round %s: lane not idle after the round", name);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed cases
  // --------------------------------------------------------------------------

  task automatic directed_round();
    int j;
    j = 0;
    // R2: 205 counts per sample, wraps at 10.3 and 30.3, zero at 20.3
    ramp_beam(j, 205.0, 20.3, 20000, 0);
    set_beam(j, 100, 48, 1, "R2 205 wide", 20.30);
    j++;
    ramp_beam(j, 205.0, 20.3, 60000, 5);
    set_beam(j, 8000, 48, 1, "R2 205 narrow", 20.30);
    j++;
    // R2: 150 counts per sample, zero at 30.7
    ramp_beam(j, 150.0, 30.7, 20000, 0);
    set_beam(j, 0, 48, 1, "R2 150 wide", 30.70);
    j++;
    ramp_beam(j, 150.0, 30.7, 65535, 6);
    set_beam(j, 4095, 48, 1, "R2 150 narrow", 30.70);
    j++;
    // Truncated window n = 16
    for (int t = 0; t < 48; t++) begin
      beam_mag[j][t]   = 16'($urandom_range(1, 65535));
      beam_phase[j][t] = 12'($urandom);
    end
    for (int t = 0; t <= 10; t++) begin
      beam_mag[j][t]   = 16'd1000;
      beam_phase[j][t] = 12'(1000 - 300 * t);
    end
    for (int t = 11; t <= 15; t++) begin
      beam_mag[j][t]   = 16'd3000;
      beam_phase[j][t] = 12'(1796 - 300 * (t - 11));
    end
    beam_mag[j][16]   = 16'd3000;
    beam_phase[j][16] = -12'sd100;
    set_beam(j, 2000, 16, 1, "truncated n16", 10.0 / 3.0);
    j++;
    // Worst-case magnitudes
    for (int variant = 0; variant < 8; variant++) begin
      for (int t = 0; t < 48; t++) begin
        beam_mag[j][t] = 16'hFFFF;
        case (variant)
          0, 1: beam_phase[j][t] = -12'sd2048;
          2, 3: beam_phase[j][t] = 12'sd2047;
          4, 5: beam_phase[j][t] = (t % 2 == 0) ? 12'sd2047 : -12'sd2048;
          6:    beam_phase[j][t] = (t < 23) ? -12'sd2048 : ((t == 23) ? 12'sd0 : 12'sd2047);
          default: beam_phase[j][t] = (t == 0) ? -12'sd2048 : ((t == 1) ? 12'sd0 : 12'sd2047);
        endcase
      end
      set_beam(j, 8191, 48, (variant % 2 == 1) || (variant >= 6), "worst case", -1.0);
      j++;
    end
    // A mirrored worst case: falling to -2048
    for (int t = 0; t < 48; t++) begin
      beam_mag[j][t]   = 16'hFFFF;
      beam_phase[j][t] = (t < 24) ? 12'sd2047 : ((t == 24) ? -12'sd1 : -12'sd2048);
    end
    set_beam(j, 8191, 48, 1, "worst case fall", -1.0);
    j++;
    // Empty, muted and single-sample windows
    for (int variant = 0; variant < 6; variant++) begin
      for (int t = 0; t < 48; t++) begin
        beam_mag[j][t]   = (variant == 1) ? 16'd0 : 16'($urandom_range(1, 65535));
        beam_phase[j][t] = 12'($urandom);
      end
      set_beam(j, $urandom_range(0, 8191), (variant < 2) ? 48 * variant : (variant < 4 ? 1 : 2),
               variant % 2 == 1, "small", -1.0);
      if (variant == 0) begin
        beam_n[j] = 0;
      end
      j++;
    end
    beam_count = j;
    run_round("directed", 0);
  endtask

  // Every n from 0 to 48, both methods
  task automatic sweep_round();
    int n;
    int method;
    n      = 0;
    method = 0;
    while (n <= 48) begin
      beam_count = 0;
      while ((n <= 48) && (beam_count < BEAMS)) begin
        random_beam(beam_count);
        beam_n[beam_count]      = n;
        beam_method[beam_count] = method == 1;
        beam_count++;
        method = 1 - method;
        if (method == 0) begin
          n++;
        end
      end
      run_round("sweep", 0);
    end
  endtask

  task automatic random_round(input bit back_to_back);
    beam_count = BEAMS;
    for (int j = 0; j < beam_count; j++) begin
      random_beam(j);
      if (back_to_back) begin
        beam_n[j] = 48;
      end
    end
    run_round(back_to_back ? "back to back" : "random", back_to_back);
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int address = 0; address < 512; address++) begin
        bank_mem[bank][address] = {$urandom, $urandom};
      end
    end
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #1;

    directed_round();
    sweep_round();
    random_round(0);
    random_round(1);
    random_round(0);
    random_round(1);

    $display("entries: method 0 %0d (%0d valid), method 1 %0d (%0d valid)",
             entry_count[0], valid_count[0], entry_count[1], valid_count[1]);
    $display("lane: %0d passed, %0d failed", checks, errors);
    if (errors != 0) begin
      $fatal(1, "LANE FAIL: %0d errors", errors);
    end
    $display("LANE PASS");
    $finish;
  end

  initial begin
    #(2.0 * HALF_PERIOD * 200000.0);
    $fatal(1, "LANE FAIL: timeout");
  end

endmodule
