// ============================================================================
// bdp_lane_solve.sv : lane solve with serial products and divide
// ============================================================================

module bdp_lane_solve (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               sums_ok,
  input  logic               method,
  input  logic [7:0]         beam,
  input  logic [12:0]        first_sample,
  input  logic [5:0]         count,
  input  logic [21:0]        sum_w,
  input  logic [27:0]        sum_wt,
  input  logic [31:0]        sum_wtt,
  input  logic signed [33:0] sum_wp,
  input  logic signed [39:0] sum_wtp,
  output logic               busy,
  output logic               det_valid,
  output logic [7:0]         det_beam,
  output logic [31:0]        det_entry,
  input  logic               det_ack
);

  // Direct: method 0, N = St, D = S
  // Multiply: D then N, 4-bit digits
  // Divide: 13 steps, first one t0q >= 4096
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DIRECT,
    STATE_MULTIPLY,
    STATE_ABSOLUTE,
    STATE_DIVIDE,
    STATE_DONE
  } state_t;

  state_t state;

  // Operands of the beam
  logic               operand_clk;
  logic               op_ok;
  logic               op_method;
  logic [7:0]         op_beam;
  logic [12:0]        op_start;
  logic [5:0]         op_count;
  logic [21:0]        op_w;
  logic [27:0]        op_wt;
  logic [31:0]        op_wtt;
  logic signed [33:0] op_wp;
  logic signed [39:0] op_wtp;

  // Product sequencing
  logic               pass_n;
  logic               half_b;
  logic [3:0]         step;
  logic               next_pass_n;
  logic               next_half_b;
  logic [3:0]         next_step;
  logic [2:0]         last_digit;
  logic [31:0]        a_factor;
  logic [31:0]        b_factor;
  logic [3:0]         next_digit;
  logic [3:0]         digit;
  logic signed [39:0] multiplicand;
  logic signed [44:0] product;
  logic signed [45:0] step_sum;
  logic               pass_end;

  // Product accumulator
  logic               product_clk;
  logic               product_enable;
  logic signed [45:0] mul_acc;
  logic [31:0]        mul_low;

  // Denominator
  logic               denominator_clk;
  logic               denominator_load;
  logic signed [60:0] div_d;
  logic               d_negative;
  logic               d_zero;

  // Divide
  logic               divide_clk;
  logic               divide_enable;
  logic signed [65:0] numerator;
  logic [64:0]        numerator_abs;
  logic [59:0]        div_r;
  logic [12:0]        div_q;
  logic               n_negative;
  logic               n_zero;
  logic [60:0]        remainder;
  logic signed [61:0] trial;
  logic               trial_fits;
  logic               unused_trial_bit;

  // Result
  logic               result_clk;
  logic               load_result;
  logic [11:0]        limit;
  logic               result_valid;
  logic [7:0]         quality;
  logic [19:0]        range;

  // --------------------------------------------------------------------------
  // Operand registers, loaded per beam
  // --------------------------------------------------------------------------

  bdp_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_ok     <= 1'b0;
      op_method <= 1'b0;
      op_beam   <= '0;
      op_start  <= '0;
      op_count  <= '0;
      op_w      <= '0;
      op_wt     <= '0;
      op_wtt    <= '0;
      op_wp     <= '0;
      op_wtp    <= '0;
    end else begin
      op_ok     <= sums_ok;
      op_method <= method;
      op_beam   <= beam;
      op_start  <= first_sample;
      op_count  <= count;
      op_w      <= sum_w;
      op_wt     <= sum_wt;
      op_wtt    <= sum_wtt;
      op_wp     <= sum_wp;
      op_wtp    <= sum_wtp;
    end
  end

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------

  assign last_digit = pass_n ? 3'd7 : 3'd6;
  assign pass_end   = half_b && (step[2:0] == last_digit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= method ? STATE_MULTIPLY : STATE_DIRECT;
          end
        end
        STATE_DIRECT: begin
          state <= STATE_ABSOLUTE;
        end
        STATE_MULTIPLY: begin
          if (pass_end && pass_n) begin
            state <= STATE_ABSOLUTE;
          end
        end
        STATE_ABSOLUTE: begin
          state <= STATE_DIVIDE;
        end
        STATE_DIVIDE: begin
          if (step == 4'd12) begin
            state <= STATE_DONE;
          end
        end
        STATE_DONE: begin
          if (load_result) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign busy = (state != STATE_IDLE);

  // Next digit, half and pass
  always_comb begin
    next_pass_n = pass_n;
    next_half_b = half_b;
    next_step   = '0;
    if (state == STATE_IDLE) begin
      next_pass_n = 1'b0;
      next_half_b = 1'b0;
    end else if (state == STATE_MULTIPLY) begin
      next_step = step;
      if (!half_b) begin
        next_half_b = 1'b1;
      end else if (pass_end) begin
        next_pass_n = 1'b1;
        next_half_b = 1'b0;
        next_step   = '0;
      end else begin
        next_half_b = (step[2:0] + 3'd1 == last_digit);
        next_step   = step + 4'd1;
      end
    end else if (state == STATE_DIVIDE) begin
      next_step = step + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_n <= 1'b0;
      half_b <= 1'b0;
      step   <= '0;
      digit  <= '0;
    end else begin
      pass_n <= next_pass_n;
      half_b <= next_half_b;
      step   <= next_step;
      digit  <= (state == STATE_IDLE) ? sum_w[3:0] : next_digit;
    end
  end

  // --------------------------------------------------------------------------
  // Serial products: D = S*Stp - St*Sp, then N = St*Stp - Stt*Sp
  // --------------------------------------------------------------------------

  // Digit of the next step, from a register
  assign a_factor     = next_pass_n ? {4'd0, op_wt} : {10'd0, op_w};
  assign b_factor     = next_pass_n ? op_wtt : {4'd0, op_wt};
  assign next_digit   = next_half_b ? b_factor[next_step[2:0]*4 +: 4] :
                                      a_factor[next_step[2:0]*4 +: 4];
  assign multiplicand = half_b ? 40'(op_wp) : op_wtp;
  assign product      = 45'(multiplicand) * $signed(45'(digit));

  assign step_sum     = half_b ? (mul_acc - 46'(product)) : (mul_acc + 46'(product));

  assign product_enable = (state == STATE_IDLE) || (state == STATE_DIRECT) ||
                          (state == STATE_MULTIPLY);

  bdp_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (product_enable),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_acc <= '0;
      mul_low <= '0;
    end else begin
      if (state == STATE_DIRECT) begin
        mul_acc <= '0;
        mul_low <= {4'd0, op_wt};
      end else if (state == STATE_MULTIPLY) begin
        if (!half_b) begin
          mul_acc <= step_sum;
        end else if (pass_end && !pass_n) begin
          mul_acc <= '0;
        end else begin
          mul_acc <= step_sum >>> 4;
          mul_low <= {step_sum[3:0], mul_low[31:4]};
        end
      end else begin
        mul_acc <= '0;
      end
    end
  end

  // Denominator register
  assign denominator_load = (state == STATE_DIRECT) ||
                            ((state == STATE_MULTIPLY) && pass_end && !pass_n);

  bdp_clock_gate u_denominator_gate (
    .clk     (clk),
    .enable  (denominator_load),
    .scan_en (scan_en),
    .gclk    (denominator_clk)
  );

  always_ff @(posedge denominator_clk or negedge rst_n) begin
    if (!rst_n) begin
      div_d <= '0;
    end else if (state == STATE_DIRECT) begin
      div_d <= 61'(op_w);
    end else begin
      div_d <= {step_sum[36:0], mul_low[31:8]};
    end
  end

  assign d_negative = div_d[60];
  assign d_zero     = (div_d == '0);

  // --------------------------------------------------------------------------
  // Divide: t0q = floor(64 * |N| / |D|), one quotient bit per step
  // --------------------------------------------------------------------------

  assign numerator     = {mul_acc[33:0], mul_low};
  assign numerator_abs = numerator[65] ? 65'(-numerator) : 65'(numerator);

  assign remainder  = {div_r[59:0], div_q[12]};
  assign trial      = d_negative ? ($signed({1'b0, remainder}) + 62'(div_d)) :
                                   ($signed({1'b0, remainder}) - 62'(div_d));
  assign trial_fits = !trial[61];

  // A fitting trial is below D, so under 2^60
  assign unused_trial_bit = trial[60];

  assign divide_enable = (state == STATE_ABSOLUTE) || (state == STATE_DIVIDE);

  bdp_clock_gate u_divide_gate (
    .clk     (clk),
    .enable  (divide_enable),
    .scan_en (scan_en),
    .gclk    (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      div_r      <= '0;
      div_q      <= '0;
      n_negative <= 1'b0;
      n_zero     <= 1'b0;
    end else begin
      if (state == STATE_ABSOLUTE) begin
        div_r      <= 60'(numerator_abs[64:7]);
        div_q      <= {numerator_abs[6:0], 6'd0};
        n_negative <= numerator[65];
        n_zero     <= (numerator == '0);
      end else begin
        div_r <= trial_fits ? trial[59:0] : remainder[59:0];
        div_q <= {div_q[11:0], trial_fits};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result register, held until the arbiter takes it
  // --------------------------------------------------------------------------

  assign limit        = {op_count - 6'd1, 6'd0};
  // Quotient bit 12 set: t0q of 4096 or more
  assign result_valid = op_ok && !d_zero && (n_zero || (n_negative == d_negative)) &&
                        !div_q[12] && (op_count != 6'd0) && (div_q[11:0] <= limit);
  assign quality      = (op_w[21:20] != 2'd0) ? 8'hFF : op_w[19:12];
  assign range        = {1'b0, op_start, 6'd0} + {8'd0, div_q[11:0]};
  assign load_result  = (state == STATE_DONE) && (!det_valid || det_ack);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else if (load_result) begin
      det_valid <= 1'b1;
    end else if (det_ack) begin
      det_valid <= 1'b0;
    end
  end

  bdp_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (load_result),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_beam  <= '0;
      det_entry <= '0;
    end else begin
      det_beam  <= op_beam;
      det_entry <= {2'd0, result_valid, op_method,
                    result_valid ? quality : 8'd0,
                    result_valid ? range : 20'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // New beam finds solve idle
  a_start_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
      start |-> (state == STATE_IDLE)
  );

endmodule
