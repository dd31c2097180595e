// ============================================================================
// bdp_tracker.sv : window tracker for the next ping
// ============================================================================

// Enables of the table and the clock gate clear synchronously, the other
// registers asynchronously, as the reset rules require.
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off SYMRSVDWORD */

module bdp_tracker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             tracker_en,
  input  logic [5:0]       wref,
  input  logic [5:0]       wmin,
  input  logic [6:0]       nadir_hw,
  input  logic [15:0][7:0] angle,

  input  logic             report_start,
  input  logic             abort,

  input  logic             rep_valid,
  input  logic [7:0]       rep_beam,
  input  logic [31:0]      rep_entry,

  output logic             winb_en,
  output logic [7:0]       winb_addr,
  input  logic [31:0]      win_q,

  output logic             wina_en,
  output logic [7:0]       wina_addr,
  output logic [31:0]      wina_din,

  output logic             busy
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int MAX_WIDTH  = 48;
  localparam int NUM_FANS   = 8192;
  localparam int VALID_BIT  = 29;

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  logic write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (abort || write_last) begin
      busy <= 1'b0;
    end else if (report_start) begin
      busy <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // The enable trails busy by one cycle, so that the gated registers see busy
  // low once and clear their stage valids.
  logic clock_on;
  logic clock_enable;
  logic gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_on <= 1'b0;
    end else begin
      clock_on <= report_start || busy;
    end
  end

  // The clock also runs in reset, so that every gated register is cleared
  // even when the reset level arrives without an edge.
  assign clock_enable = clock_on || !rst_n;

  bdp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Neighbour window
  // --------------------------------------------------------------------------

  // Beam b is decided when the entry of beam b + 1 arrives, and beam 255 one
  // cycle after its own entry. Each detection is kept as valid and range.
  logic [20:0] newest;
  logic [20:0] middle;
  logic [20:0] oldest;
  logic        tail;
  logic        decide;
  logic [7:0]  decide_beam;
  logic [20:0] left_next;
  logic [20:0] centre_next;
  logic [20:0] right_next;

  assign newest = {rep_entry[VALID_BIT], rep_entry[19:0]};

  always_comb begin
    decide      = 1'b0;
    decide_beam = rep_beam - 8'd1;
    left_next   = oldest;
    centre_next = middle;
    right_next  = newest;
    if (tail) begin
      decide      = 1'b1;
      decide_beam = 8'd255;
      left_next   = oldest;
      centre_next = middle;
      right_next  = middle;
    end else if (rep_valid && (rep_beam != 8'd0)) begin
      decide = 1'b1;
      if (rep_beam == 8'd1) begin
        left_next = middle;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 1'b0;
    end else if (!busy) begin
      tail <= 1'b0;
    end else begin
      tail <= rep_valid && (rep_beam == 8'd255);
    end
  end

  always_ff @(posedge gclk) begin
    if (rep_valid) begin
      oldest <= middle;
      middle <= newest;
    end
  end

  // --------------------------------------------------------------------------
  // Old window read
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winb_en <= 1'b0;
    end else begin
      winb_en <= busy && !abort && decide && tracker_en;
    end
  end

  always_ff @(posedge gclk) begin
    if (decide) begin
      winb_addr <= decide_beam;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: median of three
  // --------------------------------------------------------------------------

  logic        stage1_valid;
  logic [7:0]  stage1_beam;
  logic [20:0] left;
  logic [20:0] centre;
  logic [20:0] right;
  logic [3:0]  decide_octant;
  logic [7:0]  decide_factor;
  logic [5:0][13:0] factor_rows;
  logic [13:0] rows_sum_low;
  logic [13:0] rows_carry_low;
  logic [13:0] rows_sum_high;
  logic [13:0] rows_carry_high;
  logic [13:0] rows_sum_mixed;
  logic [13:0] rows_carry_mixed;
  logic [13:0] decide_product_sum;
  logic [13:0] decide_product_carry;
  logic [13:0] product_sum;
  logic [13:0] product_carry;
  logic        left_below_centre;
  logic        right_below_left;
  logic        right_below_centre;
  logic        left_below_right;
  logic        centre_below_right;
  logic [20:0] centre_right_sum;
  logic [20:0] left_right_sum;
  logic [20:0] left_centre_sum;
  logic [20:0] middle_newest_sum;
  logic [20:0] oldest_newest_sum;
  logic [20:0] oldest_middle_sum;

  // The sums are formed on the stored entries and then chosen, as the
  // neighbour choice above would otherwise sit in front of the carries
  assign middle_newest_sum = {1'b0, middle[19:0]} + {1'b0, newest[19:0]};
  assign oldest_newest_sum = {1'b0, oldest[19:0]} + {1'b0, newest[19:0]};
  assign oldest_middle_sum = {1'b0, oldest[19:0]} + {1'b0, middle[19:0]};

  // Compares and the width product of the beam, ahead of the median
  assign decide_octant = decide_beam[7] ? decide_beam[6:3] : ~decide_beam[6:3];
  assign decide_factor = angle[decide_octant];

  // wref * factor as six rows, kept as a sum and a carry row
  always_comb begin
    for (int row = 0; row < 6; row++) begin
      factor_rows[row] = wref[row] ? (14'(decide_factor) << row) : 14'd0;
    end
    rows_sum_low         = factor_rows[0] ^ factor_rows[1] ^ factor_rows[2];
    rows_carry_low       = (factor_rows[0] & factor_rows[1] | factor_rows[0] & factor_rows[2] |
                            factor_rows[1] & factor_rows[2]) << 1;
    rows_sum_high        = factor_rows[3] ^ factor_rows[4] ^ factor_rows[5];
    rows_carry_high      = (factor_rows[3] & factor_rows[4] | factor_rows[3] & factor_rows[5] |
                            factor_rows[4] & factor_rows[5]) << 1;
    rows_sum_mixed       = rows_sum_low ^ rows_carry_low ^ rows_sum_high;
    rows_carry_mixed     = (rows_sum_low & rows_carry_low | rows_sum_low & rows_sum_high |
                            rows_carry_low & rows_sum_high) << 1;
    decide_product_sum   = rows_sum_mixed ^ rows_carry_mixed ^ rows_carry_high;
    decide_product_carry = (rows_sum_mixed & rows_carry_mixed | rows_sum_mixed & rows_carry_high |
                            rows_carry_mixed & rows_carry_high) << 1;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= busy && decide;
    end
  end

  always_ff @(posedge gclk) begin
    if (decide) begin
      stage1_beam        <= decide_beam;
      left               <= left_next;
      centre             <= centre_next;
      right              <= right_next;
      product_sum        <= decide_product_sum;
      product_carry      <= decide_product_carry;
      left_below_centre  <= left_next[19:0] < centre_next[19:0];
      right_below_left   <= right_next[19:0] < left_next[19:0];
      right_below_centre <= right_next[19:0] < centre_next[19:0];
      left_below_right   <= left_next[19:0] < right_next[19:0];
      centre_below_right <= centre_next[19:0] < right_next[19:0];
      centre_right_sum   <= tail ? {middle[19:0], 1'b0} : middle_newest_sum;
      left_right_sum     <= tail ? oldest_middle_sum :
                            (rep_beam == 8'd1) ? middle_newest_sum : oldest_newest_sum;
      left_centre_sum    <= (rep_beam == 8'd1 && !tail) ? {middle[19:0], 1'b0} : oldest_middle_sum;
    end
  end

  logic [19:0] median3;
  logic [20:0] pair_sum;
  logic [19:0] median;
  logic        any_valid;

  always_comb begin
    if (left_below_centre) begin
      if (right_below_left) begin
        median3 = left[19:0];
      end else if (centre_below_right) begin
        median3 = centre[19:0];
      end else begin
        median3 = right[19:0];
      end
    end else begin
      if (right_below_centre) begin
        median3 = centre[19:0];
      end else if (left_below_right) begin
        median3 = left[19:0];
      end else begin
        median3 = right[19:0];
      end
    end
  end

  always_comb begin
    case ({left[20], centre[20], right[20]})
      3'b011:  pair_sum = centre_right_sum;
      3'b101:  pair_sum = left_right_sum;
      default: pair_sum = left_centre_sum;
    endcase
  end

  always_comb begin
    case ({left[20], centre[20], right[20]})
      3'b111:                      median = median3;
      3'b110, 3'b101, 3'b011:      median = pair_sum[20:1];
      3'b100:                      median = left[19:0];
      3'b010:                      median = centre[19:0];
      default:                     median = right[19:0];
    endcase
  end

  assign any_valid = left[20] || centre[20] || right[20];

  // --------------------------------------------------------------------------
  // Stage 2: width and method
  // --------------------------------------------------------------------------

  logic        stage2_valid;
  logic [7:0]  stage2_beam;
  logic        stage2_any;
  logic [13:0] stage2_centre;
  logic [6:0]  distance;
  logic [13:0] product;
  logic [7:0]  scaled;
  logic [5:0]  floor_width;
  logic [7:0]  wide;
  logic [5:0]  width;

  assign distance    = stage1_beam[7] ? stage1_beam[6:0] : ~stage1_beam[6:0];
  assign product     = product_sum + product_carry;
  assign scaled      = product[13:6];
  assign floor_width = (wmin == 6'd0) ? 6'd1 : wmin;
  assign wide        = (scaled > {2'b00, floor_width}) ? scaled : {2'b00, floor_width};
  assign width       = (wide > 8'(MAX_WIDTH)) ? 6'(MAX_WIDTH) : wide[5:0];

  logic [5:0] stage2_width;
  logic       stage2_method;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= busy && stage1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage1_valid) begin
      stage2_beam   <= stage1_beam;
      stage2_any    <= any_valid;
      stage2_centre <= median[19:6];
      stage2_width  <= width;
      stage2_method <= (distance >= nadir_hw);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: start and clamp
  // --------------------------------------------------------------------------

  logic [14:0] start_raw;
  logic [13:0] start_limit;
  logic [12:0] start;

  assign start_raw   = {1'b0, stage2_centre} - {10'd0, stage2_width[5:1]};
  assign start_limit = 14'(NUM_FANS) - {8'd0, stage2_width};

  always_comb begin
    if (start_raw[14]) begin
      start = '0;
    end else if (start_raw[13:0] > start_limit) begin
      start = start_limit[12:0];
    end else begin
      start = start_raw[12:0];
    end
  end

  logic        stage3_valid;
  logic [7:0]  stage3_beam;
  logic        stage3_any;
  logic [19:0] stage3_window;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= busy && stage2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage2_valid) begin
      stage3_beam   <= stage2_beam;
      stage3_any    <= stage2_any;
      stage3_window <= {stage2_method, stage2_width, start};
    end
  end

  // --------------------------------------------------------------------------
  // Table write
  // --------------------------------------------------------------------------

  // The old window of the beam is in win_q during this stage, three cycles
  // after its read was issued.
  logic old_enabled;

  assign old_enabled = (win_q[18:13] != 6'd0);

  logic unused_bits;

  assign unused_bits = ^{win_q[31:19], win_q[12:0], pair_sum[0], median[5:0], product[5:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wina_en <= 1'b0;
    end else begin
      wina_en <= busy && !abort && stage3_valid && tracker_en && stage3_any && old_enabled;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage3_valid) begin
      wina_addr <= stage3_beam;
      wina_din  <= {12'd0, stage3_window};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 1'b0;
    end else begin
      write_last <= busy && stage3_valid && (stage3_beam == 8'd255);
    end
  end

endmodule
