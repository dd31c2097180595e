// ============================================================================
// bdp_beam_gate.sv : beam and fan counters, framing, history write
// ============================================================================

module bdp_beam_gate #(
  parameter int NUM_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic [31:0] head_data,
  output logic        pop,
  input  logic        flushing,

  input  logic        ph_idle,
  input  logic        ph_collect,
  input  logic        ph_bist,
  input  logic        hold_pop,
  input  logic        bist_active,
  output logic        ping_arm,
  output logic        collect_end,
  output logic        overrun_seen,
  output logic        stray_beat,
  output logic        ping_error,
  output logic        has_samples,
  output logic [12:0] last_sample,

  output logic        winb_en,
  output logic [7:0]  winb_addr,
  input  logic [31:0] win_q,

  output logic        hw_en,
  output logic [3:0]  hw_bank,
  output logic [8:0]  hw_addr,
  output logic        hw_half,
  output logic [27:0] hw_sample
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  localparam int BANKS      = 12 / NUM_LANES;
  localparam int WORDS      = 24 / BANKS;
  localparam int LANE_BITS  = $clog2(NUM_LANES);
  localparam int WORD_BITS  = $clog2(WORDS);

  logic        gclk;
  logic        clock_enable;

  logic        start_pending;
  logic        overrun_drop;
  logic [7:0]  beam_count;
  logic [12:0] fan_count;
  logic        fan_limit;

  logic        beat_ping_start;
  logic        beat_ping_end;
  logic        beat_fan_start;
  logic        beat_mute;
  logic        collect_pop;
  logic        overrun_pop;
  logic        window_unused;
  logic        short_fan;
  logic        long_fan;
  logic        past_limit;
  logic        restart;
  logic        beat_error;
  logic        beat_clean;
  logic [12:0] beat_fan;
  logic [27:0] beat_sample;

  logic        stage_a_valid;
  logic [7:0]  stage_a_beam;
  logic [12:0] stage_a_fan;
  logic [27:0] stage_a_sample;
  logic        stage_b_valid;
  logic [7:0]  stage_b_beam;
  logic [12:0] stage_b_fan;
  logic [27:0] stage_b_sample;

  logic        request_delay_1;
  logic        request_delay_2;
  logic [31:0] window_hold;
  logic [31:0] window;
  logic [12:0] window_start;
  logic [5:0]  window_width;
  logic [13:0] offset;
  logic        in_window;
  logic [4:0]  word;
  logic [LANE_BITS-1:0] lane;
  logic [7-LANE_BITS:0] beam_in_lane;
  logic [3:0]  bank;
  logic [8:0]  address;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  assign clock_enable = !rst_n || head_valid || ph_collect || start_pending || stage_a_valid ||
                        stage_b_valid || hw_en || winb_en || request_delay_1 || request_delay_2 ||
                        overrun_seen || stray_beat;

  bdp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Pop and ping start
  // --------------------------------------------------------------------------

  assign beat_ping_start = head_data[0];
  assign beat_ping_end   = head_data[1];
  assign beat_fan_start  = head_data[2] || start_pending;
  assign beat_mute       = head_data[3];

  // A ping start is left at the head for one cycle while the window of beam 0
  // is read, so that its write keeps the fixed latency.
  assign ping_arm = ph_idle && !hold_pop && !bist_active && head_valid && beat_ping_start;

  assign pop = head_valid && (!ph_idle || (!hold_pop && !beat_ping_start));

  assign collect_pop = pop && ph_collect && !bist_active;

  assign overrun_pop = pop && beat_ping_start && !bist_active && !ph_idle && !ph_bist && !start_pending;

  assign collect_end = ph_collect && !bist_active &&
                       (flushing || (collect_pop && (beat_ping_end || restart)));

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  assign restart    = beat_ping_start && !start_pending;
  assign short_fan  = (beat_fan_start && beam_count != 8'd0) || (beat_ping_end && beam_count != 8'd255);
  assign long_fan   = !beat_fan_start && beam_count == 8'd0;
  assign past_limit = beat_fan_start && !start_pending && fan_limit;
  assign beat_error = short_fan || long_fan || past_limit || restart;
  assign beat_clean = !ping_error && !beat_error;

  assign beat_fan    = (beat_fan_start && !start_pending) ? fan_count + 13'd1 : fan_count;
  assign beat_sample = {head_data[15:4], beat_mute ? 16'd0 : head_data[31:16]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      overrun_drop  <= 1'b0;
      beam_count    <= 8'd0;
      fan_count     <= 13'd0;
      fan_limit     <= 1'b0;
      ping_error    <= 1'b0;
      has_samples   <= 1'b0;
      last_sample   <= 13'd0;
      overrun_seen  <= 1'b0;
      stray_beat    <= 1'b0;
    end else begin
      overrun_seen <= overrun_pop;
      stray_beat   <= pop && ph_idle && !bist_active && !overrun_drop;

      if (ping_arm) begin
        start_pending <= 1'b1;
        overrun_drop  <= 1'b0;
        beam_count    <= 8'd0;
        fan_count     <= 13'd0;
        fan_limit     <= 1'b0;
        ping_error    <= 1'b0;
        has_samples   <= 1'b0;
      end else begin
        if (pop || !ph_collect) begin
          start_pending <= 1'b0;
        end

        if (overrun_pop) begin
          overrun_drop <= 1'b1;
        end

        if (ph_collect && !bist_active && flushing) begin
          ping_error <= 1'b1;
        end else if (collect_pop && !ping_error) begin
          if (beat_error) begin
            ping_error <= 1'b1;
          end else begin
            beam_count <= beam_count + 8'd1;
            fan_count  <= beat_fan;
            if (beam_count == 8'd255) begin
              has_samples <= 1'b1;
              last_sample <= beat_fan;
              if (beat_fan == 13'd8191) begin
                fan_limit <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window prefetch
  // --------------------------------------------------------------------------

  // Beam 0 is read on the ping start, every later beam on the pop before it
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      winb_en <= 1'b0;
    end else begin
      winb_en <= ping_arm || collect_pop;
    end
  end

  always_ff @(posedge gclk) begin
    if (ping_arm) begin
      winb_addr <= 8'd0;
    end else if (collect_pop) begin
      winb_addr <= beam_count + 8'd1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      request_delay_1 <= 1'b0;
      request_delay_2 <= 1'b0;
    end else begin
      request_delay_1 <= winb_en;
      request_delay_2 <= request_delay_1;
    end
  end

  // The table word is fresh for one cycle only, so a beat that arrives later
  // takes the held copy.
  always_ff @(posedge gclk) begin
    if (request_delay_2) begin
      window_hold <= win_q;
    end
  end

  assign window        = request_delay_2 ? win_q : window_hold;
  assign window_unused = &{1'b0, window[31:19]};

  // --------------------------------------------------------------------------
  // Beat pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
    end else begin
      stage_a_valid <= collect_pop && beat_clean;
      stage_b_valid <= stage_a_valid && !bist_active;
    end
  end

  always_ff @(posedge gclk) begin
    stage_a_beam   <= beam_count;
    stage_a_fan    <= beat_fan;
    stage_a_sample <= beat_sample;
    stage_b_beam   <= stage_a_beam;
    stage_b_fan    <= stage_a_fan;
    stage_b_sample <= stage_a_sample;
  end

  // --------------------------------------------------------------------------
  // In-window test and bank map
  // --------------------------------------------------------------------------

  assign window_start = window[12:0];
  assign window_width = (window[18:13] > 6'd48) ? 6'd48 : window[18:13];
  assign offset       = {1'b0, stage_b_fan} - {1'b0, window_start};
  assign in_window    = !offset[13] && (offset[12:0] < {7'd0, window_width});

  assign word         = offset[5:1];
  assign lane         = stage_b_beam[LANE_BITS-1:0];
  assign beam_in_lane = stage_b_beam[7:LANE_BITS];

  always_comb begin
    bank    = 4'(lane) * 4'(BANKS) + 4'(word % 5'(BANKS));
    address = 9'(beam_in_lane) * 9'(WORDS) + 9'(word / 5'(BANKS));
  end

  // --------------------------------------------------------------------------
  // History write bus
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hw_en <= 1'b0;
    end else begin
      hw_en <= stage_b_valid && in_window && !bist_active;
    end
  end

  always_ff @(posedge gclk) begin
    hw_bank   <= bank;
    hw_addr   <= address;
    hw_half   <= offset[0];
    hw_sample <= stage_b_sample;
  end

  // --------------------------------------------------------------------------
  // Fixed write latency
  // --------------------------------------------------------------------------

  // Every clean in-window beat is on the write bus in the cycle before edge 3,
  // so the pod mouth takes it at edge 3 and the macro at edge 5.
  property p_write_latency;
    @(posedge clk) disable iff (!rst_n)
      ($past(collect_pop && beat_clean, 3) && $past(rst_n && !bist_active, 1) && $past(rst_n && !bist_active, 2) &&
       !bist_active &&
       (int'($past(beat_fan, 3)) >= int'($past(window_start, 1))) &&
       (int'($past(beat_fan, 3)) < int'($past(window_start, 1)) + int'($past(window_width, 1))))
      |-> (hw_en && hw_sample == $past(beat_sample, 3) &&
           hw_half == 1'((int'($past(beat_fan, 3)) - int'($past(window_start, 1))) % 2));
  endproperty

  a_write_latency : assert property (p_write_latency)
    else $error("in-window beat missed the write bus by edge 3");

  // Nothing is written from the first framing error on
  a_no_write_after_error : assert property (
    @(posedge clk) disable iff (!rst_n)
      (ping_error && !stage_a_valid && !stage_b_valid) |=> !hw_en
  ) else $error("history write after a framing error");

endmodule
