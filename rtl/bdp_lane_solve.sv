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

  // Step sum, divide trial, numerator magnitude, negated Sp
  localparam int ADDERS = 4;
  localparam int ADDER_WIDTH [ADDERS] = '{46, 62, 66, 46};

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
  logic signed [39:0] op_wtp;
  logic [45:0]        op_wp_negative;

  // Product sequencing
  logic               pass_n;
  logic               half_b;
  logic [3:0]         step;
  logic               next_pass_n;
  logic               next_half_b;
  logic [3:0]         next_step;
  logic [2:0]         last_digit;
  logic [2:0]         step_after;
  logic [31:0]        a_factor;
  logic [31:0]        b_factor;
  logic [3:0]         next_digit;
  logic               first_digit;
  logic [3:0]         take_wtp;
  logic [3:0]         take_wp;
  logic [3:0][45:0]   product_rows;
  logic [91:0]        product_saved;
  logic [45:0]        product_sum;
  logic [45:0]        product_carry;
  logic [91:0]        step_saved;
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

  // Adders with a parallel carry tree
  logic [ADDERS-1:0][65:0] add_left;
  logic [ADDERS-1:0][65:0] add_right;
  logic [ADDERS-1:0]       add_carry;
  logic [ADDERS-1:0][65:0] add_total;

  // Result
  logic               result_clk;
  logic               load_result;
  logic [11:0]        limit;
  logic               result_valid;
  logic [7:0]         quality;
  logic [19:0]        range;

  // --------------------------------------------------------------------------
  // Parallel prefix adders
  // --------------------------------------------------------------------------

  // Synthesis trades spare time of its estimate for area and would rebuild a
  // written-out tree as a ripple chain, so each node of the carry tree is kept.
  for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
    localparam int WIDTH  = ADDER_WIDTH[adder];
    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0]           bit_generate;
    logic [LEVELS:0][WIDTH-1:0] carry_generate;
    logic [LEVELS-1:0][WIDTH-1:0] carry_propagate;

    // Carry in joins the generate of bit 0
    always_comb begin
      bit_generate    = add_left[adder][WIDTH-1:0] & add_right[adder][WIDTH-1:0];
      bit_generate[0] = bit_generate[0] | ((add_left[adder][0] ^ add_right[adder][0]) & add_carry[adder]);
    end

    assign carry_generate[0]  = bit_generate;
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

    assign add_total[adder] = 66'(carry_propagate[0] ^ {carry_generate[LEVELS][WIDTH-2:0], add_carry[adder]});
  end

  // Two rows and a third to two, carries one place up
  function automatic logic [91:0] reduce_step(input logic [91:0] rows, input logic [45:0] third);
    return {(rows[45:0] & rows[91:46] | rows[45:0] & third | rows[91:46] & third) << 1,
            rows[45:0] ^ rows[91:46] ^ third};
  endfunction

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
      op_ok          <= 1'b0;
      op_method      <= 1'b0;
      op_beam        <= '0;
      op_start       <= '0;
      op_count       <= '0;
      op_w           <= '0;
      op_wt          <= '0;
      op_wtt         <= '0;
      op_wtp         <= '0;
      op_wp_negative <= '0;
    end else begin
      op_ok          <= sums_ok;
      op_method      <= method;
      op_beam        <= beam;
      op_start       <= first_sample;
      op_count       <= count;
      op_w           <= sum_w;
      op_wt          <= sum_wt;
      op_wtt         <= sum_wtt;
      op_wtp         <= sum_wtp;
      op_wp_negative <= add_total[3][45:0];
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
      pass_n        <= 1'b0;
      half_b        <= 1'b0;
      step          <= '0;
      product_sum   <= '0;
      product_carry <= '0;
    end else begin
      pass_n        <= next_pass_n;
      half_b        <= next_half_b;
      step          <= next_step;
      product_sum   <= product_saved[45:0];
      product_carry <= product_saved[91:46];
    end
  end

  // --------------------------------------------------------------------------
  // Serial products: D = S*Stp - St*Sp, then N = St*Stp - Stt*Sp
  // --------------------------------------------------------------------------

  // Digit of the next step, indexed by the step register alone
  assign step_after = step[2:0] + 3'd1;
  assign a_factor   = pass_n ? {4'd0, op_wt} : {10'd0, op_w};
  assign b_factor   = pass_n ? op_wtt : {4'd0, op_wt};

  always_comb begin
    if (!half_b) begin
      next_digit = b_factor[step[2:0]*4 +: 4];
    end else if (pass_end) begin
      next_digit = op_wt[3:0];
    end else if (step_after == last_digit) begin
      next_digit = b_factor[step_after*4 +: 4];
    end else begin
      next_digit = a_factor[step_after*4 +: 4];
    end
  end

  // Product of the next step, in carry-save form one cycle ahead. Half b
  // subtracts, so it takes -Sp and every step adds.
  assign add_left[3]  = {20'd0, ~46'(sum_wp)};
  assign add_right[3] = '0;
  assign add_carry[3] = 1'b1;

  assign first_digit = (state == STATE_IDLE);
  assign take_wtp    = first_digit ? 4'd0 : (next_half_b ? 4'd0 : next_digit);
  assign take_wp     = first_digit ? 4'd0 : (next_half_b ? next_digit : 4'd0);

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      product_rows[row] = (((first_digit && sum_w[row]) ? 46'(sum_wtp) : 46'd0) |
                           (take_wtp[row] ? 46'(op_wtp) : 46'd0) |
                           (take_wp[row] ? op_wp_negative : 46'd0)) << row;
    end
    product_saved = reduce_step(reduce_step({product_rows[1], product_rows[0]}, product_rows[2]),
                                product_rows[3]);
  end

  assign step_saved = reduce_step({product_carry, product_sum}, mul_acc);

  assign add_left[0]  = 66'(step_saved[45:0]);
  assign add_right[0] = 66'(step_saved[91:46]);
  assign add_carry[0] = 1'b0;
  assign step_sum     = add_total[0][45:0];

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
  assign add_left[2]   = numerator[65] ? ~numerator : numerator;
  assign add_right[2]  = '0;
  assign add_carry[2]  = numerator[65];
  assign numerator_abs = add_total[2][64:0];

  assign remainder  = {div_r[59:0], div_q[12]};
  assign add_left[1]  = 66'(remainder);
  assign add_right[1] = {4'd0, d_negative ? 62'(div_d) : ~62'(div_d)};
  assign add_carry[1] = !d_negative;
  assign trial        = add_total[1][61:0];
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

endmodule
