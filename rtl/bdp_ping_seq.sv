// ============================================================================
// bdp_ping_seq.sv : ping phases, beam dispatch and detection arbiter
// ============================================================================

module bdp_ping_seq #(
  parameter int NUM_LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        ping_arm,
  input  logic                        collect_end,
  input  logic                        overrun_seen,
  input  logic                        stray_beat,
  input  logic                        ping_error,
  input  logic                        has_samples,
  input  logic [12:0]                 last_sample,
  output logic                        hold_pop,

  output logic                        ph_idle,
  output logic                        ph_collect,
  output logic                        ph_detect,
  output logic                        ph_report,
  output logic                        ph_bist,
  output logic                        collecting,
  output logic                        detecting,
  output logic                        reporting,
  output logic                        detect_interval,

  output logic                        winb_en,
  output logic [7:0]                  winb_addr,
  input  logic [31:0]                 win_q,

  output logic [NUM_LANES-1:0]        desc_valid,
  output logic [NUM_LANES-1:0][7:0]   desc_beam,
  output logic [NUM_LANES-1:0][12:0]  desc_start,
  output logic [NUM_LANES-1:0][5:0]   desc_n,
  output logic [NUM_LANES-1:0]        desc_method,
  input  logic [NUM_LANES-1:0]        desc_take,
  input  logic [NUM_LANES-1:0]        det_valid,
  input  logic [NUM_LANES-1:0][7:0]   det_beam,
  input  logic [NUM_LANES-1:0][31:0]  det_entry,
  output logic [NUM_LANES-1:0]        det_ack,
  input  logic [NUM_LANES-1:0]        lane_busy,

  output logic                        deta_en,
  output logic [7:0]                  deta_addr,
  output logic [31:0]                 deta_din,

  output logic                        report_start,
  input  logic                        report_done,
  input  logic                        tracker_busy,

  input  logic                        bist_active,
  input  logic                        apply_request,
  output logic                        apply_grant,

  output logic                        busy,
  output logic                        det_ready,
  output logic                        framing_flag,
  output logic                        overrun_event,
  output logic                        ping_framing_error
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  localparam int LANE_BITS      = $clog2(NUM_LANES);
  localparam int BEAMS_PER_LANE = 256 / NUM_LANES;
  localparam int COUNT_BITS     = $clog2(BEAMS_PER_LANE) + 1;

  logic                               gclk;
  logic                               clock_enable;

  logic [2:0]                         drain_count;
  logic                               final_write;
  logic                               report_seen;
  logic                               stray_flag;
  logic [8:0]                         write_count;

  logic [NUM_LANES-1:0]               slot_valid;
  logic [NUM_LANES-1:0][7:0]          slot_beam;
  logic [NUM_LANES-1:0][12:0]         slot_start;
  logic [NUM_LANES-1:0][5:0]          slot_n;
  logic [NUM_LANES-1:0]               slot_method;
  logic [NUM_LANES-1:0]               fetch_pending;
  logic [NUM_LANES-1:0][COUNT_BITS-1:0] fetch_count;

  logic                               fetch_enable;
  logic                               fetch_go;
  logic [LANE_BITS-1:0]               fetch_lane;
  logic [LANE_BITS-1:0]               request_lane;
  logic [LANE_BITS-1:0]               request_lane_1;
  logic [LANE_BITS-1:0]               request_lane_2;
  logic                               request_delay_1;
  logic                               request_delay_2;

  logic [5:0]                         window_width;
  logic [12:0]                        window_start;
  logic [13:0]                        span;
  logic [5:0]                         beam_n;
  logic                               window_unused;

  logic                               grant_any;
  logic [LANE_BITS-1:0]               grant_lane;
  logic                               arbiter_on;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  assign clock_enable = !rst_n || !ph_idle || ping_arm || bist_active || stray_beat;

  bdp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  // Phase and pod enable flops are cleared synchronously because they steer
  // the macro enables.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ph_idle    <= 1'b1;
      ph_collect <= 1'b0;
      ph_detect  <= 1'b0;
      ph_report  <= 1'b0;
      ph_bist    <= 1'b0;
      collecting <= 1'b0;
      detecting  <= 1'b0;
    end else if (bist_active && !ph_bist) begin
      ph_idle    <= 1'b0;
      ph_collect <= 1'b0;
      ph_detect  <= 1'b0;
      ph_report  <= 1'b0;
      ph_bist    <= 1'b1;
      collecting <= 1'b0;
      detecting  <= 1'b0;
    end else begin
      if (ph_idle && ping_arm) begin
        ph_idle    <= 1'b0;
        ph_collect <= 1'b1;
        collecting <= 1'b1;
      end

      if (ph_collect && collect_end) begin
        ph_collect <= 1'b0;
        ph_detect  <= 1'b1;
      end

      if (drain_count == 3'd6) begin
        collecting <= 1'b0;
        detecting  <= 1'b1;
      end

      if (ph_detect && final_write) begin
        ph_detect <= 1'b0;
        ph_report <= 1'b1;
        detecting <= 1'b0;
      end

      if (ph_report && report_seen && !tracker_busy) begin
        ph_report <= 1'b0;
        ph_idle   <= 1'b1;
      end

      if (ph_bist && !bist_active && lane_busy == '0 && det_valid == '0) begin
        ph_bist <= 1'b0;
        ph_idle <= 1'b1;
      end
    end
  end

  assign reporting       = ph_report;
  assign detect_interval = ph_detect;
  assign busy            = ph_collect || ph_detect || ph_report;

  // --------------------------------------------------------------------------
  // Drain, report and status
  // --------------------------------------------------------------------------

  // Detection starts at edge 6 after the end of collection, when the last
  // write has left the pods.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count  <= 3'd0;
      final_write  <= 1'b0;
      report_start <= 1'b0;
      report_seen  <= 1'b0;
      det_ready    <= 1'b0;
      stray_flag   <= 1'b0;
    end else begin
      if (bist_active || drain_count == 3'd6) begin
        drain_count <= 3'd0;
      end else if (ph_collect && collect_end) begin
        drain_count <= 3'd1;
      end else if (drain_count != 3'd0) begin
        drain_count <= drain_count + 3'd1;
      end

      final_write  <= grant_any && arbiter_on && write_count == 9'd255;
      report_start <= ph_detect && final_write && !bist_active;

      if (!ph_report) begin
        report_seen <= 1'b0;
      end else if (report_done) begin
        report_seen <= 1'b1;
      end

      if (ph_idle && ping_arm) begin
        det_ready  <= 1'b0;
        stray_flag <= 1'b0;
      end else begin
        if (ph_report && report_seen && !tracker_busy && !bist_active) begin
          det_ready <= 1'b1;
        end
        if (stray_beat) begin
          stray_flag <= 1'b1;
        end
      end
    end
  end

  assign framing_flag       = ping_error || stray_flag;
  assign ping_framing_error = ping_error;
  assign overrun_event      = overrun_seen;

  // --------------------------------------------------------------------------
  // Ring requests
  // --------------------------------------------------------------------------

  assign hold_pop    = apply_request;
  assign apply_grant = ph_idle && apply_request && !bist_active;

  // --------------------------------------------------------------------------
  // Window reads for dispatch
  // --------------------------------------------------------------------------

  // The first read goes out at the edge that ends collection, so that every
  // lane holds its first descriptor when detection starts.
  assign fetch_enable = !bist_active && ((ph_collect && collect_end) || ph_detect);

  always_comb begin
    fetch_go   = 1'b0;
    fetch_lane = '0;
    for (int index = NUM_LANES - 1; index >= 0; index--) begin
      if (!slot_valid[index] && !fetch_pending[index] && fetch_count[index] != COUNT_BITS'(BEAMS_PER_LANE)) begin
        fetch_go   = fetch_enable;
        fetch_lane = LANE_BITS'(index);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      winb_en <= 1'b0;
    end else begin
      winb_en <= fetch_go;
    end
  end

  always_ff @(posedge gclk) begin
    if (fetch_go) begin
      winb_addr    <= {fetch_count[fetch_lane][COUNT_BITS-2:0], fetch_lane};
      request_lane <= fetch_lane;
    end
    request_lane_1 <= request_lane;
    request_lane_2 <= request_lane_1;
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

  // --------------------------------------------------------------------------
  // Sample count of a beam
  // --------------------------------------------------------------------------

  assign window_start  = win_q[12:0];
  assign window_width  = (win_q[18:13] > 6'd48) ? 6'd48 : win_q[18:13];
  assign span          = {1'b0, last_sample} + 14'd1 - {1'b0, window_start};
  assign window_unused = &{1'b0, win_q[31:20]};

  always_comb begin
    if (!has_samples || span[13] || span == 14'd0) begin
      beam_n = 6'd0;
    end else if (span < {8'd0, window_width}) begin
      beam_n = span[5:0];
    end else begin
      beam_n = window_width;
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor slots
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid    <= '0;
      fetch_pending <= '0;
      fetch_count   <= '0;
    end else if (bist_active || (ph_idle && ping_arm)) begin
      slot_valid    <= '0;
      fetch_pending <= '0;
      fetch_count   <= '0;
    end else begin
      for (int index = 0; index < NUM_LANES; index++) begin
        if (desc_valid[index] && desc_take[index]) begin
          slot_valid[index] <= 1'b0;
        end
        if (fetch_go && fetch_lane == LANE_BITS'(index)) begin
          fetch_pending[index] <= 1'b1;
          fetch_count[index]   <= fetch_count[index] + COUNT_BITS'(1);
        end
        if (request_delay_2 && request_lane_2 == LANE_BITS'(index)) begin
          fetch_pending[index] <= 1'b0;
          slot_valid[index]    <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int index = 0; index < NUM_LANES; index++) begin
      if (request_delay_2 && request_lane_2 == LANE_BITS'(index)) begin
        slot_beam[index]   <= {fetch_count[index][COUNT_BITS-2:0] - (COUNT_BITS-1)'(1), LANE_BITS'(index)};
        slot_start[index]  <= window_start;
        slot_n[index]      <= beam_n;
        slot_method[index] <= win_q[19];
      end
    end
  end

  assign desc_valid  = slot_valid & {NUM_LANES{detecting}};
  assign desc_beam   = slot_beam;
  assign desc_start  = slot_start;
  assign desc_n      = slot_n;
  assign desc_method = slot_method;

  // --------------------------------------------------------------------------
  // Detection arbiter
  // --------------------------------------------------------------------------

  assign arbiter_on = ph_detect && !bist_active;

  always_comb begin
    grant_any  = 1'b0;
    grant_lane = '0;
    for (int index = NUM_LANES - 1; index >= 0; index--) begin
      if (det_valid[index]) begin
        grant_any  = 1'b1;
        grant_lane = LANE_BITS'(index);
      end
    end
  end

  // Results still in the lanes when BIST starts are dropped
  always_comb begin
    det_ack = '0;
    if (bist_active || ph_bist) begin
      det_ack = det_valid;
    end else if (arbiter_on && grant_any) begin
      det_ack[grant_lane] = 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      deta_en <= 1'b0;
    end else begin
      deta_en <= arbiter_on && grant_any;
    end
  end

  always_ff @(posedge gclk) begin
    deta_addr <= det_beam[grant_lane];
    deta_din  <= det_entry[grant_lane];
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 9'd0;
    end else if (ph_idle && ping_arm) begin
      write_count <= 9'd0;
    end else if (arbiter_on && grant_any) begin
      write_count <= write_count + 9'd1;
    end
  end

endmodule
