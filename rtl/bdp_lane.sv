// ============================================================================
// bdp_lane.sv : detector lane with segment search and divide
// ============================================================================

module bdp_lane #(
  parameter  int NUM_LANES = 4,
  parameter  int LANE      = 0,
  localparam int BANKS     = 12 / NUM_LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  desc_valid,
  input  logic [7:0]            desc_beam,
  input  logic [12:0]           desc_start,
  input  logic [5:0]            desc_n,
  input  logic                  desc_method,
  output logic                  desc_take,
  output logic [BANKS-1:0]      hist_ren,
  output logic [8:0]            hist_addr,
  input  logic [BANKS-1:0][63:0] hist_dout,
  output logic                  det_valid,
  output logic [7:0]            det_beam,
  output logic [31:0]           det_entry,
  input  logic                  det_ack,
  output logic                  busy
);

  localparam int LANE_BITS  = (NUM_LANES == 4) ? 2 : 1;
  localparam int ADDR_SHIFT = (NUM_LANES == 4) ? 3 : 2;
  localparam int BANK_BITS  = (NUM_LANES == 4) ? 2 : 3;
  localparam int FAR_STAGES = (NUM_LANES == 2) ? 1 : 0;
  localparam int TAG_DEPTH  = 2 + FAR_STAGES;

  // Product resolves, then the accumulators
  localparam int ADDERS = 9;
  localparam int ADDER_WIDTH [ADDERS] = '{22, 28, 28, 34, 22, 28, 32, 34, 40};

  // Clocks
  logic                   gclk;
  logic                   lane_enable;
  logic                   issue_clk;
  logic                   beam_clk;
  logic                   best_clk;

  // Read issue
  logic                   issue_valid;
  logic [5:0]             issue_offset;
  logic                   issue_last;
  logic                   issue_ready;
  logic                   read_next;
  logic [BANK_BITS-1:0]   read_bank;
  logic [BANK_BITS-1:0]   next_bank;
  logic [8:0]             beam_base;
  logic [7:0]             issue_beam;
  logic [12:0]            issue_start;
  logic [5:0]             issue_n;
  logic                   issue_method;

  // Beam in the accumulate stages
  logic [7:0]             acc_beam;
  logic [12:0]            acc_start;
  logic [5:0]             acc_n;
  logic                   acc_method;

  // Offset tags of the read pipeline
  logic [TAG_DEPTH-1:0]       tag_valid;
  logic [TAG_DEPTH-1:0][5:0]  tag_offset;
  logic [TAG_DEPTH-1:0]       tag_in_range;
  logic [TAG_DEPTH-1:0]       tag_method;

  // Read data
  logic [BANKS-1:0][55:0] capture_word;
  logic [BANKS-1:0][55:0] read_word;
  logic                   unused_zero_bits;
  logic [BANK_BITS-1:0]   select_bank;
  logic [55:0]            select_word;
  logic [27:0]            select_half;

  // Sample stage
  logic                   s_valid;
  logic [5:0]             s_offset;
  logic                   s_method;
  logic [15:0]            s_mag;
  logic signed [11:0]     s_phase;
  logic                   s_first;
  logic                   s_active;

  // Segment test
  logic signed [11:0]     prev_phase;
  logic                   prev_exists;
  logic                   prev_in_beam;
  logic signed [12:0]     phase_step;
  logic                   phase_split;
  logic                   in_segment;

  // Product stage A: rows of w*t and w*p in carry-save form
  logic                   a_valid;
  logic [5:0]             a_offset;
  logic                   a_first;
  logic                   a_last;
  logic                   a_active;
  logic                   a_open;
  logic                   a_close;
  logic                   a_change;
  logic [15:0]            a_w;
  logic [21:0]            a_wt_sum;
  logic [21:0]            a_wt_carry;
  logic [27:0]            a_wp_sum;
  logic [27:0]            a_wp_carry;
  logic [5:0][39:0]       wt_rows;
  logic [12:0][39:0]      wp_rows;
  logic [79:0]            wt_saved;
  logic [79:0]            wp_saved;

  // Product stage B: w*t and w*p, rows of w*t*t and w*t*p
  logic                   b_valid;
  logic                   b_first;
  logic                   b_last;
  logic                   b_active;
  logic                   b_open;
  logic                   b_close;
  logic                   b_change;
  logic [15:0]            b_w;
  logic [21:0]            b_wt;
  logic signed [27:0]     b_wp;
  logic [27:0]            b_wtt_sum;
  logic [27:0]            b_wtt_carry;
  logic [33:0]            b_wtp_sum;
  logic [33:0]            b_wtp_carry;
  logic [21:0]            a_wt;
  logic [27:0]            a_wp;
  logic [5:0][39:0]       wtt_rows;
  logic [5:0][39:0]       wtp_rows;
  logic [79:0]            wtt_saved;
  logic [79:0]            wtp_saved;
  logic                   unused_row_bits;

  // Product stage C: all five terms
  logic                   c_valid;
  logic                   c_first;
  logic                   c_last;
  logic                   c_active;
  logic                   c_open;
  logic                   c_close;
  logic                   c_change;
  logic [15:0]            c_w;
  logic [21:0]            c_wt;
  logic [27:0]            c_wtt;
  logic signed [27:0]     c_wp;
  logic signed [33:0]     c_wtp;
  logic [27:0]            b_wtt;
  logic [33:0]            b_wtp;

  // Adders with a parallel carry tree
  logic [ADDERS-1:0][39:0] add_left;
  logic [ADDERS-1:0][39:0] add_right;
  logic [ADDERS-1:0][39:0] add_total;

  // Current segment
  logic [21:0]            cur_w;
  logic [27:0]            cur_wt;
  logic [31:0]            cur_wtt;
  logic signed [33:0]     cur_wp;
  logic signed [39:0]     cur_wtp;
  logic                   cur_change;
  logic                   beam_done;

  // Best segment
  logic [21:0]            best_w;
  logic [27:0]            best_wt;
  logic [31:0]            best_wtt;
  logic signed [33:0]     best_wp;
  logic signed [39:0]     best_wtp;
  logic                   best_valid;
  logic                   cur_wins;
  logic                   best_load;
  logic                   best_enable;

  // Fitted set
  logic                   take_cur;
  logic                   sums_ok;
  logic                   solve_start;
  logic                   solve_ok;
  logic                   solve_busy;

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  // Three rows to two, carries one place up
  function automatic logic [79:0] full_add(input logic [39:0] first, input logic [39:0] second,
                                           input logic [39:0] third);
    return {(first & second | first & third | second & third) << 1, first ^ second ^ third};
  endfunction

  // Six rows to two, sum in the low half
  function automatic logic [79:0] reduce_six(input logic [5:0][39:0] rows);
    logic [79:0] level_a;
    logic [79:0] level_b;
    logic [79:0] level_c;
    level_a = full_add(rows[0], rows[1], rows[2]);
    level_b = full_add(rows[3], rows[4], rows[5]);
    level_c = full_add(level_a[39:0], level_a[79:40], level_b[39:0]);
    return full_add(level_c[39:0], level_c[79:40], level_b[79:40]);
  endfunction

  // Thirteen rows to two, sum in the low half
  function automatic logic [79:0] reduce_thirteen(input logic [12:0][39:0] rows);
    logic [3:0][79:0] level_1;
    logic [2:0][79:0] level_2;
    logic [1:0][79:0] level_3;
    logic [79:0]      level_4;
    for (int group = 0; group < 4; group++) begin
      level_1[group] = full_add(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    level_2[0] = full_add(level_1[0][39:0], level_1[0][79:40], level_1[1][39:0]);
    level_2[1] = full_add(level_1[1][79:40], level_1[2][39:0], level_1[2][79:40]);
    level_2[2] = full_add(level_1[3][39:0], level_1[3][79:40], rows[12]);
    level_3[0] = full_add(level_2[0][39:0], level_2[0][79:40], level_2[1][39:0]);
    level_3[1] = full_add(level_2[1][79:40], level_2[2][39:0], level_2[2][79:40]);
    level_4    = full_add(level_3[0][39:0], level_3[0][79:40], level_3[1][39:0]);
    return full_add(level_4[39:0], level_4[79:40], level_3[1][79:40]);
  endfunction

  // Parallel prefix adders. Synthesis trades every spare nanosecond of its
  // estimate for area and turns a written-out tree back into a ripple chain,
  // which misses the clock by 2 ns once wires are counted, so each node of
  // the carry tree is kept.
  for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
    localparam int WIDTH  = ADDER_WIDTH[adder];
    localparam int LEVELS = $clog2(WIDTH);

    logic [LEVELS:0][WIDTH-1:0] carry_generate;
    logic [LEVELS-1:0][WIDTH-1:0] carry_propagate;

    assign carry_generate[0]  = add_left[adder][WIDTH-1:0] & add_right[adder][WIDTH-1:0];
    assign carry_propagate[0] = add_left[adder][WIDTH-1:0] ^ add_right[adder][WIDTH-1:0];

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      for (genvar position = 0; position < WIDTH; position++) begin : g_position
        if (((position >> level) & 1) == 1) begin : g_node
          localparam int SOURCE = ((position >> level) << level) - 1;

          (* keep *) logic node_generate;

          assign node_generate = carry_generate[level][position] |
                                 (carry_propagate[level][position] & carry_generate[level][SOURCE]);
          assign carry_generate[level+1][position] = node_generate;

          // The last level needs no propagate
          if (level < LEVELS - 1) begin : g_propagate
            (* keep *) logic node_propagate;

            assign node_propagate = carry_propagate[level][position] & carry_propagate[level][SOURCE];
            assign carry_propagate[level+1][position] = node_propagate;
          end
        end else begin : g_pass
          assign carry_generate[level+1][position] = carry_generate[level][position];
          if (level < LEVELS - 1) begin : g_propagate
            assign carry_propagate[level+1][position] = carry_propagate[level][position];
          end
        end
      end
    end

    assign add_total[adder] = 40'(carry_propagate[0] ^ {carry_generate[LEVELS][WIDTH-2:0], 1'b0});
  end

  // --------------------------------------------------------------------------
  // Lane clock gate
  // --------------------------------------------------------------------------

  assign lane_enable = !rst_n || desc_valid || busy || beam_done || solve_start || solve_busy ||
                       det_valid;

  bdp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (lane_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Read issue: one word every two cycles, 48 offsets per beam
  // --------------------------------------------------------------------------

  assign issue_last  = issue_valid && (issue_offset == 6'd47);
  assign issue_ready = !issue_valid || (issue_offset == 6'd47);
  assign desc_take   = issue_ready && desc_valid;
  assign read_next   = issue_valid && issue_offset[0] && !issue_last;
  assign next_bank   = (read_bank == BANK_BITS'(BANKS - 1)) ? '0 : read_bank + 1'b1;
  assign beam_base   = 9'(desc_beam >> LANE_BITS) << ADDR_SHIFT;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      hist_ren    <= '0;
    end else if (desc_take) begin
      issue_valid <= 1'b1;
      hist_ren    <= BANKS'(1);
    end else begin
      if (issue_last) begin
        issue_valid <= 1'b0;
      end
      hist_ren <= read_next ? (BANKS'(1) << next_bank) : '0;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_offset <= '0;
      read_bank    <= '0;
    end else if (desc_take) begin
      issue_offset <= '0;
      read_bank    <= '0;
    end else if (issue_valid && !issue_last) begin
      issue_offset <= issue_offset + 6'd1;
      if (read_next) begin
        read_bank <= next_bank;
      end
    end
  end

  // Address flops, no reset
  always_ff @(posedge gclk) begin
    if (desc_take) begin
      hist_addr <= beam_base;
    end else if (read_next && (read_bank == BANK_BITS'(BANKS - 1))) begin
      hist_addr <= hist_addr + 9'd1;
    end
  end

  // Read stage descriptor
  bdp_clock_gate u_issue_gate (
    .clk     (gclk),
    .enable  (desc_take),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_beam   <= '0;
      issue_start  <= '0;
      issue_n      <= '0;
      issue_method <= 1'b0;
    end else begin
      issue_beam   <= desc_beam;
      issue_start  <= desc_start;
      issue_n      <= desc_n;
      issue_method <= desc_method;
    end
  end

  // Accumulate stage descriptor
  bdp_clock_gate u_beam_gate (
    .clk     (gclk),
    .enable  (issue_last),
    .scan_en (scan_en),
    .gclk    (beam_clk)
  );

  always_ff @(posedge beam_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_beam   <= '0;
      acc_start  <= '0;
      acc_n      <= '0;
      acc_method <= 1'b0;
    end else begin
      acc_beam   <= issue_beam;
      acc_start  <= issue_start;
      acc_n      <= issue_n;
      acc_method <= issue_method;
    end
  end

  // --------------------------------------------------------------------------
  // Tag pipeline, aligned with the read data
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_DEPTH-2:0], issue_valid};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tag_offset   <= '0;
      tag_in_range <= '0;
      tag_method   <= '0;
    end else begin
      tag_offset   <= {tag_offset[TAG_DEPTH-2:0], issue_offset};
      tag_in_range <= {tag_in_range[TAG_DEPTH-2:0], (issue_offset < issue_n)};
      tag_method   <= {tag_method[TAG_DEPTH-2:0], issue_method};
    end
  end

  // --------------------------------------------------------------------------
  // Read data capture, straight from the macro pins
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      capture_word <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        capture_word[bank] <= {hist_dout[bank][59:32], hist_dout[bank][27:0]};
      end
    end
  end

  // History half-word bits [31:28] are zero
  always_comb begin
    unused_zero_bits = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      unused_zero_bits = unused_zero_bits ^ (^{hist_dout[bank][63:60], hist_dout[bank][31:28]});
    end
  end

  generate
    if (FAR_STAGES == 1) begin : g_far
      // Far pod word crosses a channel
      logic [BANKS-1:0][55:0] far_word;

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          far_word <= '0;
        end else begin
          far_word <= capture_word;
        end
      end

      assign read_word = far_word;
    end else begin : g_near
      assign read_word = capture_word;
    end
  endgenerate

  // Bank and half of the offset
  assign select_bank = BANK_BITS'(tag_offset[TAG_DEPTH-1][5:1] % 5'(BANKS));

  always_comb begin
    select_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (select_bank == BANK_BITS'(bank)) begin
        select_word = read_word[bank];
      end
    end
  end

  assign select_half = tag_offset[TAG_DEPTH-1][0] ? select_word[55:28] : select_word[27:0];

  // --------------------------------------------------------------------------
  // Sample stage: weight 0 at or past n
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= tag_valid[TAG_DEPTH-1];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s_offset <= '0;
      s_method <= 1'b0;
      s_mag    <= '0;
      s_phase  <= '0;
    end else begin
      s_offset <= tag_offset[TAG_DEPTH-1];
      s_method <= tag_method[TAG_DEPTH-1];
      s_mag    <= (tag_valid[TAG_DEPTH-1] && tag_in_range[TAG_DEPTH-1]) ?
                  select_half[15:0] : 16'd0;
      s_phase  <= select_half[27:16];
    end
  end

  assign s_first  = s_valid && (s_offset == 6'd0);
  assign s_active = s_valid && (s_mag != 16'd0);

  // --------------------------------------------------------------------------
  // Segment test, previous active offset
  // --------------------------------------------------------------------------

  assign prev_in_beam = prev_exists && !s_first;
  assign phase_step   = 13'(s_phase) - 13'(prev_phase);
  assign phase_split  = (phase_step > 13'sd2048) || (phase_step < -13'sd2048);
  assign in_segment   = s_active && s_method && prev_in_beam;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prev_phase  <= '0;
      prev_exists <= 1'b0;
    end else begin
      if (s_active) begin
        prev_phase <= s_phase;
      end
      if (s_first) begin
        prev_exists <= s_active;
      end else if (s_active) begin
        prev_exists <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Product stage A: rows of w*t and w*p, reduced to two
  // --------------------------------------------------------------------------

  // Phase bit 11 weighs -2048: its row is -(w << 11), as the complement plus 1
  always_comb begin
    wt_rows = '0;
    wp_rows = '0;
    for (int row = 0; row < 6; row++) begin
      wt_rows[row] = s_offset[row] ? (40'(s_mag) << row) : 40'd0;
    end
    for (int row = 0; row < 11; row++) begin
      wp_rows[row] = s_phase[row] ? (40'(s_mag) << row) : 40'd0;
    end
    wp_rows[11] = s_phase[11] ? ~(40'(s_mag) << 11) : 40'd0;
    wp_rows[12] = 40'(s_phase[11]);
  end

  assign wt_saved = reduce_six(wt_rows);
  assign wp_saved = reduce_thirteen(wp_rows);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= s_valid;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_offset   <= '0;
      a_first    <= 1'b0;
      a_last     <= 1'b0;
      a_active   <= 1'b0;
      a_open     <= 1'b0;
      a_close    <= 1'b0;
      a_change   <= 1'b0;
      a_w        <= '0;
      a_wt_sum   <= '0;
      a_wt_carry <= '0;
      a_wp_sum   <= '0;
      a_wp_carry <= '0;
    end else begin
      a_offset   <= s_offset;
      a_first    <= s_first;
      a_last     <= s_valid && (s_offset == 6'd47);
      a_active   <= s_active;
      a_open     <= s_first || (in_segment && phase_split);
      a_close    <= in_segment && phase_split;
      a_change   <= in_segment && !phase_split && (s_phase[11] != prev_phase[11]);
      a_w        <= s_mag;
      a_wt_sum   <= wt_saved[21:0];
      a_wt_carry <= wt_saved[61:40];
      a_wp_sum   <= wp_saved[27:0];
      a_wp_carry <= wp_saved[67:40];
    end
  end

  // --------------------------------------------------------------------------
  // Product stage B: w*t and w*p, rows of w*t*t and w*t*p
  // --------------------------------------------------------------------------

  assign add_left[0]  = 40'(a_wt_sum);
  assign add_right[0] = 40'(a_wt_carry);
  assign add_left[1]  = 40'(a_wp_sum);
  assign add_right[1] = 40'(a_wp_carry);
  assign a_wt         = add_total[0][21:0];
  assign a_wp         = add_total[1][27:0];

  // w*p is signed, so its rows are sign-extended to 34 bits
  always_comb begin
    wtt_rows = '0;
    wtp_rows = '0;
    for (int row = 0; row < 6; row++) begin
      wtt_rows[row] = a_offset[row] ? (40'(a_wt) << row) : 40'd0;
      wtp_rows[row] = a_offset[row] ? (40'($signed(a_wp)) << row) : 40'd0;
    end
  end

  assign wtt_saved = reduce_six(wtt_rows);
  assign wtp_saved = reduce_six(wtp_rows);

  // Row bits above each product width
  assign unused_row_bits = ^{wt_saved[79:62], wt_saved[39:22], wp_saved[79:68], wp_saved[39:28],
                             wtt_saved[79:68], wtt_saved[39:28], wtp_saved[79:74], wtp_saved[39:34]};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      b_first     <= 1'b0;
      b_last      <= 1'b0;
      b_active    <= 1'b0;
      b_open      <= 1'b0;
      b_close     <= 1'b0;
      b_change    <= 1'b0;
      b_w         <= '0;
      b_wt        <= '0;
      b_wp        <= '0;
      b_wtt_sum   <= '0;
      b_wtt_carry <= '0;
      b_wtp_sum   <= '0;
      b_wtp_carry <= '0;
    end else begin
      b_first     <= a_first;
      b_last      <= a_last;
      b_active    <= a_active;
      b_open      <= a_open;
      b_close     <= a_close;
      b_change    <= a_change;
      b_w         <= a_w;
      b_wt        <= a_wt;
      b_wp        <= a_wp;
      b_wtt_sum   <= wtt_saved[27:0];
      b_wtt_carry <= wtt_saved[67:40];
      b_wtp_sum   <= wtp_saved[33:0];
      b_wtp_carry <= wtp_saved[73:40];
    end
  end

  // --------------------------------------------------------------------------
  // Product stage C: w*t*t and w*t*p
  // --------------------------------------------------------------------------

  assign add_left[2]  = 40'(b_wtt_sum);
  assign add_right[2] = 40'(b_wtt_carry);
  assign add_left[3]  = 40'(b_wtp_sum);
  assign add_right[3] = 40'(b_wtp_carry);
  assign b_wtt        = add_total[2][27:0];
  assign b_wtp        = add_total[3][33:0];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      c_first  <= 1'b0;
      c_last   <= 1'b0;
      c_active <= 1'b0;
      c_open   <= 1'b0;
      c_close  <= 1'b0;
      c_change <= 1'b0;
      c_w      <= '0;
      c_wt     <= '0;
      c_wtt    <= '0;
      c_wp     <= '0;
      c_wtp    <= '0;
    end else begin
      c_first  <= b_first;
      c_last   <= b_last;
      c_active <= b_active;
      c_open   <= b_open;
      c_close  <= b_close;
      c_change <= b_change;
      c_w      <= b_w;
      c_wt     <= b_wt;
      c_wtt    <= b_wtt;
      c_wp     <= b_wp;
      c_wtp    <= b_wtp;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate: one-cycle loops, restart when a segment opens
  // --------------------------------------------------------------------------

  assign add_left[4]  = c_open ? 40'd0 : 40'(cur_w);
  assign add_right[4] = 40'(c_w);
  assign add_left[5]  = c_open ? 40'd0 : 40'(cur_wt);
  assign add_right[5] = 40'(c_wt);
  assign add_left[6]  = c_open ? 40'd0 : 40'(cur_wtt);
  assign add_right[6] = 40'(c_wtt);
  assign add_left[7]  = c_open ? 40'd0 : 40'(cur_wp);
  assign add_right[7] = 40'(c_wp);
  assign add_left[8]  = c_open ? 40'd0 : cur_wtp;
  assign add_right[8] = 40'(c_wtp);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cur_w      <= '0;
      cur_wt     <= '0;
      cur_wtt    <= '0;
      cur_wp     <= '0;
      cur_wtp    <= '0;
      cur_change <= 1'b0;
    end else begin
      cur_w      <= add_total[4][21:0];
      cur_wt     <= add_total[5][27:0];
      cur_wtt    <= add_total[6][31:0];
      cur_wp     <= add_total[7][33:0];
      cur_wtp    <= add_total[8];
      cur_change <= c_open ? 1'b0 : (cur_change || c_change);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      beam_done <= 1'b0;
    end else begin
      beam_done <= c_valid && c_last;
    end
  end

  // Best segment: sign change and strictly larger S
  assign cur_wins  = cur_change && (!best_valid || (cur_w > best_w));
  assign best_load = c_close && cur_wins;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (c_first) begin
      best_valid <= 1'b0;
    end else if (best_load) begin
      best_valid <= 1'b1;
    end
  end

  // Fitted set into best at beam end
  assign take_cur    = !acc_method || cur_wins;
  assign best_enable = best_load || (beam_done && take_cur);

  bdp_clock_gate u_best_gate (
    .clk     (gclk),
    .enable  (best_enable),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_w   <= '0;
      best_wt  <= '0;
      best_wtt <= '0;
      best_wp  <= '0;
      best_wtp <= '0;
    end else begin
      best_w   <= cur_w;
      best_wt  <= cur_wt;
      best_wtt <= cur_wtt;
      best_wp  <= cur_wp;
      best_wtp <= cur_wtp;
    end
  end

  // --------------------------------------------------------------------------
  // End of beam: close the last segment, start the solve a cycle later
  // --------------------------------------------------------------------------

  assign sums_ok = !acc_method || cur_change || best_valid;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      solve_start <= 1'b0;
    end else begin
      solve_start <= beam_done;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      solve_ok <= 1'b0;
    end else if (beam_done) begin
      solve_ok <= sums_ok;
    end
  end

  bdp_lane_solve u_solve (
    .clk          (gclk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (solve_start),
    .sums_ok      (solve_ok),
    .method       (acc_method),
    .beam         (acc_beam),
    .first_sample (acc_start),
    .count        (acc_n),
    .sum_w        (best_w),
    .sum_wt       (best_wt),
    .sum_wtt      (best_wtt),
    .sum_wp       (best_wp),
    .sum_wtp      (best_wtp),
    .busy         (solve_busy),
    .det_valid    (det_valid),
    .det_beam     (det_beam),
    .det_entry    (det_entry),
    .det_ack      (det_ack)
  );

  assign busy = issue_valid || (|tag_valid) || s_valid || a_valid || b_valid || c_valid;

  // --------------------------------------------------------------------------
  // Assertions: one-cycle accumulate of each active sample
  // --------------------------------------------------------------------------

  a_accumulate_w : assert property (
    @(posedge gclk) disable iff (!rst_n)
      c_active |=> (cur_w == (($past(c_open) ? 22'd0 : $past(cur_w)) + 22'($past(c_w))))
  );

  a_accumulate_wt : assert property (
    @(posedge gclk) disable iff (!rst_n)
      c_active |=> (cur_wt == (($past(c_open) ? 28'd0 : $past(cur_wt)) + 28'($past(c_wt))))
  );

  a_accumulate_wtt : assert property (
    @(posedge gclk) disable iff (!rst_n)
      c_active |=> (cur_wtt == (($past(c_open) ? 32'd0 : $past(cur_wtt)) + 32'($past(c_wtt))))
  );

  a_accumulate_wp : assert property (
    @(posedge gclk) disable iff (!rst_n)
      c_active |=> (cur_wp == (($past(c_open) ? 34'sd0 : $past(cur_wp)) + 34'($past(c_wp))))
  );

  a_accumulate_wtp : assert property (
    @(posedge gclk) disable iff (!rst_n)
      c_active |=> (cur_wtp == (($past(c_open) ? 40'sd0 : $past(cur_wtp)) + 40'($past(c_wtp))))
  );

  // Descriptors belong to this lane
  a_lane_beam : assert property (
    @(posedge gclk) disable iff (!rst_n)
      desc_take |-> (32'(desc_beam) % NUM_LANES == LANE)
  );

  // One bank read at most
  a_read_onehot : assert property (
    @(posedge gclk) disable iff (!rst_n)
      $onehot0(hist_ren)
  );

endmodule
