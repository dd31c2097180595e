// ============================================================================
// bdp_core.sv : core with clocking, resets, units and memories
// ============================================================================

module bdp_core #(
  parameter int NUM_LANES = 2
) (
  input  logic        core_clk,
  input  logic        rx_clk,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        ring_clk,
  input  logic        ring_cs_n,
  input  logic        ring_sdi,
  input  logic        rst_core_n,
  input  logic        rst_rx_n,
  input  logic        rst_ring_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_en,
  output logic        out_clk,
  output logic        out_valid,
  output logic        out_last,
  output logic [15:0] out_data,
  output logic        ring_sdo,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [4:0]  status,
  output logic [4:0]  obs
);

  localparam int BANKS = 12 / NUM_LANES;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic rx_clock;
  logic ring_clock;

  // In shift and capture the core clock pad clocks every domain
  bdp_clock_mux u_rx_clk_mux (
    .clk0   (rx_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk    (rx_clock)
  );

  bdp_clock_mux u_ring_clk_mux (
    .clk0   (ring_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk    (ring_clock)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic rx_rst_n;
  logic ring_rst_n;

  bdp_reset_sync u_rst_core_sync (
    .clk       (core_clk),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  bdp_reset_sync u_rst_rx_sync (
    .clk       (rx_clock),
    .rst_pin_n (rst_rx_n),
    .test_mode (test_mode),
    .rst_n     (rx_rst_n)
  );

  bdp_reset_sync u_rst_ring_sync (
    .clk       (ring_clock),
    .rst_pin_n (rst_ring_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  logic bist_en_sync;

  bdp_sync #(.WIDTH(1), .STAGES(2)) u_bist_sync (
    .clk (core_clk),
    .d   (bist_en),
    .q   (bist_en_sync)
  );


  // ---------------------------------------------------------------------------
  // Receive FIFO
  // ---------------------------------------------------------------------------

  logic        fifo_pop;
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        fifo_flushing;
  logic        overflow_event;

  bdp_rx_fifo u_fifo (
    .rx_clk         (rx_clock),
    .rx_rst_n       (rx_rst_n),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pop            (fifo_pop),
    .head_valid     (fifo_valid),
    .head_data      (fifo_data),
    .flushing       (fifo_flushing),
    .overflow_event (overflow_event)
  );

  // ---------------------------------------------------------------------------
  // Beam gate and ping sequencer
  // ---------------------------------------------------------------------------

  logic                            ph_idle;
  logic                            ph_collect;
  logic                            ph_detect;
  logic                            ph_report;
  logic                            ph_bist;
  logic                            collecting;
  logic                            detecting;
  logic                            reporting;
  logic                            detect_interval;
  logic                            hold_pop;
  logic                            ping_arm;
  logic                            collect_end;
  logic                            overrun_seen;
  logic                            stray_beat;
  logic                            ping_error;
  logic                            has_samples;
  logic [12:0]                     last_sample;
  logic                            gate_winb_en;
  logic [7:0]                      gate_winb_addr;
  logic                            seq_winb_en;
  logic [7:0]                      seq_winb_addr;
  logic                            hw_en;
  logic [3:0]                      hw_bank;
  logic [8:0]                      hw_addr;
  logic                            hw_half;
  logic [27:0]                     hw_sample;
  logic [NUM_LANES-1:0]            desc_valid;
  logic [NUM_LANES-1:0][7:0]       desc_beam;
  logic [NUM_LANES-1:0][12:0]      desc_start;
  logic [NUM_LANES-1:0][5:0]       desc_n;
  logic [NUM_LANES-1:0]            desc_method;
  logic [NUM_LANES-1:0]            desc_take;
  logic [NUM_LANES-1:0]            det_valid;
  logic [NUM_LANES-1:0][7:0]       det_beam;
  logic [NUM_LANES-1:0][31:0]      det_entry;
  logic [NUM_LANES-1:0]            det_ack;
  logic                            deta_en;
  logic [7:0]                      deta_addr;
  logic [31:0]                     deta_din;
  logic                            report_start;
  logic                            apply_grant;
  logic                            ping_busy;
  logic                            det_ready;
  logic                            ping_framing_flag;
  logic                            overrun_event;
  logic                            ping_framing;
  logic                            functional_idle;

  bdp_beam_gate #(.NUM_LANES(NUM_LANES)) u_gate (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .head_valid   (fifo_valid),
    .head_data    (fifo_data),
    .pop          (fifo_pop),
    .flushing     (fifo_flushing),
    .ph_idle      (ph_idle),
    .ph_collect   (ph_collect),
    .ph_bist      (ph_bist),
    .hold_pop     (hold_pop),
    .bist_active  (bist_active),
    .ping_arm     (ping_arm),
    .collect_end  (collect_end),
    .overrun_seen (overrun_seen),
    .stray_beat   (stray_beat),
    .ping_error   (ping_error),
    .has_samples  (has_samples),
    .last_sample  (last_sample),
    .winb_en      (gate_winb_en),
    .winb_addr    (gate_winb_addr),
    .win_q        (win_q),
    .hw_en        (hw_en),
    .hw_bank      (hw_bank),
    .hw_addr      (hw_addr),
    .hw_half      (hw_half),
    .hw_sample    (hw_sample)
  );

  bdp_ping_seq #(.NUM_LANES(NUM_LANES)) u_seq (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .ping_arm           (ping_arm),
    .collect_end        (collect_end),
    .overrun_seen       (overrun_seen),
    .stray_beat         (stray_beat),
    .ping_error         (ping_error),
    .has_samples        (has_samples),
    .last_sample        (last_sample),
    .hold_pop           (hold_pop),
    .ph_idle            (ph_idle),
    .ph_collect         (ph_collect),
    .ph_detect          (ph_detect),
    .ph_report          (ph_report),
    .ph_bist            (ph_bist),
    .collecting         (collecting),
    .detecting          (detecting),
    .reporting          (reporting),
    .detect_interval    (detect_interval),
    .winb_en            (seq_winb_en),
    .winb_addr          (seq_winb_addr),
    .win_q              (win_q),
    .desc_valid         (desc_valid),
    .desc_beam          (desc_beam),
    .desc_start         (desc_start),
    .desc_n             (desc_n),
    .desc_method        (desc_method),
    .desc_take          (desc_take),
    .det_valid          (det_valid),
    .det_beam           (det_beam),
    .det_entry          (det_entry),
    .det_ack            (det_ack),
    .lane_busy          (lane_busy),
    .deta_en            (deta_en),
    .deta_addr          (deta_addr),
    .deta_din           (deta_din),
    .report_start       (report_start),
    .report_done        (report_done),
    .tracker_busy       (tracker_busy),
    .bist_active        (bist_active),
    .apply_request      (apply_request),
    .apply_grant        (apply_grant),
    .busy               (ping_busy),
    .det_ready          (det_ready),
    .framing_flag       (ping_framing_flag),
    .overrun_event      (overrun_event),
    .ping_framing_error (ping_framing)
  );

  assign functional_idle = ph_bist;


  // ---------------------------------------------------------------------------
  // History pods
  // ---------------------------------------------------------------------------

  logic [3:0][2:0]       pod_rd_en;
  logic [3:0][8:0]       pod_rd_addr;
  logic [3:0][2:0][63:0] pod_dout;
  logic [11:0][63:0]     hist_dout;
  logic [3:0]            pod_hw_en;
  logic [1:0]            hw_bank_in_pod;
  logic [1:0]            hw_pod;

  logic             hist_bist_en;
  logic             hist_bist_men;
  logic             hist_bist_wen;
  logic             hist_bist_ren;
  logic [8:0]       hist_bist_addr;
  logic [11:0][1:0] hist_bist_data;
  logic             bist_active;

  // Global bank to pod and bank in pod
  always_comb begin
    hw_pod         = 2'd0;
    hw_bank_in_pod = 2'd0;
    case (hw_bank)
      4'd0:    begin hw_pod = 2'd0; hw_bank_in_pod = 2'd0; end
      4'd1:    begin hw_pod = 2'd0; hw_bank_in_pod = 2'd1; end
      4'd2:    begin hw_pod = 2'd0; hw_bank_in_pod = 2'd2; end
      4'd3:    begin hw_pod = 2'd1; hw_bank_in_pod = 2'd0; end
      4'd4:    begin hw_pod = 2'd1; hw_bank_in_pod = 2'd1; end
      4'd5:    begin hw_pod = 2'd1; hw_bank_in_pod = 2'd2; end
      4'd6:    begin hw_pod = 2'd2; hw_bank_in_pod = 2'd0; end
      4'd7:    begin hw_pod = 2'd2; hw_bank_in_pod = 2'd1; end
      4'd8:    begin hw_pod = 2'd2; hw_bank_in_pod = 2'd2; end
      4'd9:    begin hw_pod = 2'd3; hw_bank_in_pod = 2'd0; end
      4'd10:   begin hw_pod = 2'd3; hw_bank_in_pod = 2'd1; end
      default: begin hw_pod = 2'd3; hw_bank_in_pod = 2'd2; end
    endcase
  end

  for (genvar pod = 0; pod < 4; pod++) begin : g_pod
    assign pod_hw_en[pod] = hw_en & (hw_pod == pod);
    assign hist_dout[3*pod]   = pod_dout[pod][0];
    assign hist_dout[3*pod+1] = pod_dout[pod][1];
    assign hist_dout[3*pod+2] = pod_dout[pod][2];
  end

  bdp_hist_pod #(.POD(0)) u_pod_0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .collecting    (collecting),
    .detecting     (detecting),
    .hw_en         (pod_hw_en[0]),
    .hw_bank       (hw_bank_in_pod),
    .hw_addr       (hw_addr),
    .hw_half       (hw_half),
    .hw_sample     (hw_sample),
    .rd_en         (pod_rd_en[0]),
    .rd_addr       (pod_rd_addr[0]),
    .dout          (pod_dout[0]),
    .bist_active   (bist_active),
    .bist_en_macro (hist_bist_en),
    .bist_men      (hist_bist_men),
    .bist_wen      (hist_bist_wen),
    .bist_ren      (hist_bist_ren),
    .bist_addr     (hist_bist_addr),
    .bist_data     (hist_bist_data[2:0])
  );

  bdp_hist_pod #(.POD(1)) u_pod_1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .collecting    (collecting),
    .detecting     (detecting),
    .hw_en         (pod_hw_en[1]),
    .hw_bank       (hw_bank_in_pod),
    .hw_addr       (hw_addr),
    .hw_half       (hw_half),
    .hw_sample     (hw_sample),
    .rd_en         (pod_rd_en[1]),
    .rd_addr       (pod_rd_addr[1]),
    .dout          (pod_dout[1]),
    .bist_active   (bist_active),
    .bist_en_macro (hist_bist_en),
    .bist_men      (hist_bist_men),
    .bist_wen      (hist_bist_wen),
    .bist_ren      (hist_bist_ren),
    .bist_addr     (hist_bist_addr),
    .bist_data     (hist_bist_data[5:3])
  );

  bdp_hist_pod #(.POD(2)) u_pod_2 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .collecting    (collecting),
    .detecting     (detecting),
    .hw_en         (pod_hw_en[2]),
    .hw_bank       (hw_bank_in_pod),
    .hw_addr       (hw_addr),
    .hw_half       (hw_half),
    .hw_sample     (hw_sample),
    .rd_en         (pod_rd_en[2]),
    .rd_addr       (pod_rd_addr[2]),
    .dout          (pod_dout[2]),
    .bist_active   (bist_active),
    .bist_en_macro (hist_bist_en),
    .bist_men      (hist_bist_men),
    .bist_wen      (hist_bist_wen),
    .bist_ren      (hist_bist_ren),
    .bist_addr     (hist_bist_addr),
    .bist_data     (hist_bist_data[8:6])
  );

  bdp_hist_pod #(.POD(3)) u_pod_3 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .collecting    (collecting),
    .detecting     (detecting),
    .hw_en         (pod_hw_en[3]),
    .hw_bank       (hw_bank_in_pod),
    .hw_addr       (hw_addr),
    .hw_half       (hw_half),
    .hw_sample     (hw_sample),
    .rd_en         (pod_rd_en[3]),
    .rd_addr       (pod_rd_addr[3]),
    .dout          (pod_dout[3]),
    .bist_active   (bist_active),
    .bist_en_macro (hist_bist_en),
    .bist_men      (hist_bist_men),
    .bist_wen      (hist_bist_wen),
    .bist_ren      (hist_bist_ren),
    .bist_addr     (hist_bist_addr),
    .bist_data     (hist_bist_data[11:9])
  );

  // ---------------------------------------------------------------------------
  // Detector lanes
  // ---------------------------------------------------------------------------

  logic [NUM_LANES-1:0]        lane_busy;
  logic [NUM_LANES-1:0][BANKS-1:0] lane_ren;
  logic [NUM_LANES-1:0][8:0]   lane_addr;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [BANKS-1:0][63:0] lane_dout;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign lane_dout[bank] = hist_dout[lane*BANKS+bank];
    end

    bdp_lane #(.NUM_LANES(NUM_LANES), .LANE(lane)) u_lane (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .desc_valid  (desc_valid[lane]),
      .desc_beam   (desc_beam[lane]),
      .desc_start  (desc_start[lane]),
      .desc_n      (desc_n[lane]),
      .desc_method (desc_method[lane]),
      .desc_take   (desc_take[lane]),
      .hist_ren    (lane_ren[lane]),
      .hist_addr   (lane_addr[lane]),
      .hist_dout   (lane_dout),
      .det_valid   (det_valid[lane]),
      .det_beam    (det_beam[lane]),
      .det_entry   (det_entry[lane]),
      .det_ack     (det_ack[lane]),
      .busy        (lane_busy[lane])
    );
  end

  // Each lane owns one pod at 4 lanes and one column of two pods at 2 lanes
  for (genvar pod = 0; pod < 4; pod++) begin : g_pod_read
    localparam int OWNER = (3 * pod) / BANKS;
    localparam int FIRST = 3 * pod - OWNER * BANKS;

    assign pod_rd_en[pod]   = lane_ren[OWNER][FIRST+2:FIRST];
    assign pod_rd_addr[pod] = lane_addr[OWNER];
  end

  // ---------------------------------------------------------------------------
  // Window table
  // ---------------------------------------------------------------------------

  logic        win_b_en;
  logic [7:0]  win_b_addr;
  logic [31:0] win_b_dout;
  logic [31:0] win_q;
  logic        win_a_en;
  logic [7:0]  win_a_addr;
  logic [31:0] win_a_din;

  logic        tbl_bist_en;
  logic        a_bist_men;
  logic        a_bist_wen;
  logic [7:0]  a_bist_addr;
  logic [1:0]  a_bist_data;
  logic        b_bist_men;
  logic        b_bist_ren;
  logic [7:0]  b_bist_addr;

  // Ports by phase. The gate also prefetches on the beat that ends
  // collection, in the first detection cycle, where the sequencer's first
  // read must win.
  logic gate_b_turn;
  logic seq_b_turn;
  logic tracker_b_turn;
  logic regs_b_turn;
  logic tracker_a_turn;
  logic regs_a_turn;

  assign gate_b_turn    = ph_collect && gate_winb_en;
  assign seq_b_turn     = ph_detect && seq_winb_en;
  assign tracker_b_turn = ph_report && tracker_winb_en;
  assign regs_b_turn    = ph_idle && regs_winb_en;
  assign tracker_a_turn = ph_report && tracker_wina_en;
  assign regs_a_turn    = ph_idle && regs_wina_en;

  assign win_b_en   = gate_b_turn || seq_b_turn || tracker_b_turn || regs_b_turn;
  assign win_b_addr = gate_b_turn    ? gate_winb_addr    :
                      seq_b_turn     ? seq_winb_addr     :
                      tracker_b_turn ? tracker_winb_addr :
                                       regs_winb_addr;
  assign win_a_en   = tracker_a_turn || regs_a_turn;
  assign win_a_addr = tracker_a_turn ? tracker_wina_addr : regs_wina_addr;
  assign win_a_din  = tracker_a_turn ? tracker_wina_din  : regs_wina_din;

  bdp_sram_tp u_win_tbl (
    .clk         (core_clk),
    .clk_en      (win_a_en | win_b_en | bist_active),
    .scan_en     (scan_en),
    .a_men       (win_a_en),
    .a_wen       (win_a_en),
    .a_addr      (win_a_addr),
    .a_din       (win_a_din),
    .a_bm        ({32{win_a_en}}),
    .b_men       (win_b_en),
    .b_ren       (win_b_en),
    .b_addr      (win_b_addr),
    .b_dout      (win_b_dout),
    .bist_en     (tbl_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  ({16{a_bist_data}}),
    .a_bist_bm   ({32{a_bist_wen}}),
    .b_bist_men  (b_bist_men),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr)
  );

  // Table output registered next to the macro
  always_ff @(posedge core_clk) begin
    win_q <= win_b_dout;
  end

  // ---------------------------------------------------------------------------
  // Detection buffer
  // ---------------------------------------------------------------------------

  logic        det_b_en;
  logic [7:0]  det_b_addr;
  logic [31:0] det_b_dout;
  logic [31:0] det_q;

  bdp_sram_tp u_det_buf (
    .clk         (core_clk),
    .clk_en      (deta_en | det_b_en | bist_active),
    .scan_en     (scan_en),
    .a_men       (deta_en),
    .a_wen       (deta_en),
    .a_addr      (deta_addr),
    .a_din       (deta_din),
    .a_bm        ({32{deta_en}}),
    .b_men       (det_b_en),
    .b_ren       (det_b_en),
    .b_addr      (det_b_addr),
    .b_dout      (det_b_dout),
    .bist_en     (tbl_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  ({16{a_bist_data}}),
    .a_bist_bm   ({32{a_bist_wen}}),
    .b_bist_men  (b_bist_men),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr)
  );

  always_ff @(posedge core_clk) begin
    det_q <= det_b_dout;
  end

  // ---------------------------------------------------------------------------
  // Report: framer and tracker
  // ---------------------------------------------------------------------------

  logic        rep_valid;
  logic [7:0]  rep_beam;
  logic [31:0] rep_entry;
  logic        report_done;
  logic        tracker_busy;
  logic        out_clk_div;
  logic [15:0] frame_data;
  logic        tracker_winb_en;
  logic [7:0]  tracker_winb_addr;
  logic        tracker_wina_en;
  logic [7:0]  tracker_wina_addr;
  logic [31:0] tracker_wina_din;

  logic             tracker_en;
  logic [1:0]       obs_sel;
  logic [5:0]       wref;
  logic [5:0]       wmin;
  logic [6:0]       nadir_hw;
  logic [15:0][7:0] angle;
  logic             overrun_flag;
  logic             overflow_flag;

  bdp_framer u_framer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .report_start (report_start),
    .abort        (bist_active),
    .hdr_framing  (ping_framing),
    .hdr_overrun  (overrun_flag),
    .hdr_overflow (overflow_flag),
    .detb_en      (det_b_en),
    .detb_addr    (det_b_addr),
    .det_q        (det_q),
    .rep_valid    (rep_valid),
    .rep_beam     (rep_beam),
    .rep_entry    (rep_entry),
    .report_done  (report_done),
    .out_clk_div  (out_clk_div),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_data     (frame_data)
  );

  bdp_tracker u_tracker (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .tracker_en   (tracker_en),
    .wref         (wref),
    .wmin         (wmin),
    .nadir_hw     (nadir_hw),
    .angle        (angle),
    .report_start (report_start),
    .abort        (bist_active),
    .rep_valid    (rep_valid),
    .rep_beam     (rep_beam),
    .rep_entry    (rep_entry),
    .winb_en      (tracker_winb_en),
    .winb_addr    (tracker_winb_addr),
    .win_q        (win_q),
    .wina_en      (tracker_wina_en),
    .wina_addr    (tracker_wina_addr),
    .wina_din     (tracker_wina_din),
    .busy         (tracker_busy)
  );

  // Generated clock source point for the forwarded clock
  bdp_clock_buf u_out_clk_buf (
    .clk     (out_clk_div),
    .clk_out (out_clk)
  );

  assign out_data[15:8] = frame_data[15:8];

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_scan_out
    bdp_scan_out_mux u_scan_out_mux (
      .functional (frame_data[bit_index]),
      .scan_out   (1'b0),
      .test_mode  (test_mode),
      .pad_out    (out_data[bit_index])
    );
  end

  // ---------------------------------------------------------------------------
  // Register ring and core registers
  // ---------------------------------------------------------------------------

  logic        req;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [31:0] req_data;
  logic        ack;
  logic [31:0] ack_data;
  logic        apply_request;
  logic        request_in_service;
  logic        regs_winb_en;
  logic [7:0]  regs_winb_addr;
  logic        regs_wina_en;
  logic [7:0]  regs_wina_addr;
  logic [31:0] regs_wina_din;
  logic [8:0]  core_status;
  logic [13:0] bist_pass;

  bdp_ring #(.NUM_LANES(NUM_LANES)) u_ring (
    .ring_clk    (ring_clock),
    .rst_n       (ring_rst_n),
    .ring_cs_n   (ring_cs_n),
    .ring_sdi    (ring_sdi),
    .ring_sdo    (ring_sdo),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_data    (req_data),
    .ack         (ack),
    .ack_data    (ack_data),
    .core_status (core_status),
    .bist_pass   (bist_pass)
  );

  bdp_core_regs #(.NUM_LANES(NUM_LANES)) u_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .ack            (ack),
    .ack_data       (ack_data),
    .apply_request  (apply_request),
    .apply_grant    (apply_grant),
    .in_service     (request_in_service),
    .winb_en        (regs_winb_en),
    .winb_addr      (regs_winb_addr),
    .win_q          (win_q),
    .wina_en        (regs_wina_en),
    .wina_addr      (regs_wina_addr),
    .wina_din       (regs_wina_din),
    .tracker_en     (tracker_en),
    .obs_sel        (obs_sel),
    .wref           (wref),
    .wmin           (wmin),
    .nadir_hw       (nadir_hw),
    .angle          (angle),
    .overrun_event  (overrun_event),
    .overflow_event (overflow_event),
    .overrun_flag   (overrun_flag),
    .overflow_flag  (overflow_flag)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  bdp_mbist u_mbist (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bist_en_sync    (bist_en_sync),
    .functional_idle (functional_idle),
    .bist_active     (bist_active),
    .bist_done       (bist_done_core),
    .bist_fail       (bist_fail_core),
    .bist_pass       (bist_pass),
    .hist_bist_en    (hist_bist_en),
    .hist_bist_men   (hist_bist_men),
    .hist_bist_wen   (hist_bist_wen),
    .hist_bist_ren   (hist_bist_ren),
    .hist_bist_addr  (hist_bist_addr),
    .hist_bist_data  (hist_bist_data),
    .hist_dout       (hist_dout),
    .tbl_bist_en     (tbl_bist_en),
    .a_bist_men      (a_bist_men),
    .a_bist_wen      (a_bist_wen),
    .a_bist_addr     (a_bist_addr),
    .a_bist_data     (a_bist_data),
    .b_bist_men      (b_bist_men),
    .b_bist_ren      (b_bist_ren),
    .b_bist_addr     (b_bist_addr),
    .win_dout        (win_b_dout),
    .det_dout        (det_b_dout)
  );

  // ---------------------------------------------------------------------------
  // Status and observation pins
  // ---------------------------------------------------------------------------

  logic        bist_done_core;
  logic        bist_fail_core;
  logic [3:0]  lane_busy_obs;
  logic [4:0]  obs_next;
  logic [4:0]  status_next;

  assign lane_busy_obs = 4'(lane_busy);

  assign status_next = {overflow_flag, ping_framing_flag, overrun_flag, det_ready, ping_busy};

  // The ring synchronizes these bits, so they come from flops and never glitch
  assign core_status = {bist_fail, bist_done, 2'b00, status};

  always_comb begin
    case (obs_sel)
      2'd0:    obs_next = {detect_interval, lane_busy_obs};
      2'd1:    obs_next = {collecting, detecting, reporting, fifo_flushing, bist_active};
      2'd2:    obs_next = {request_in_service, tracker_busy, 3'b000};
      default: obs_next = 5'b00000;
    endcase
  end

  // Output registers ahead of the pads
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status    <= 5'b00000;
      obs       <= 5'b00000;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      status    <= status_next;
      obs       <= obs_next;
      bist_done <= bist_done_core;
      bist_fail <= bist_fail_core;
    end
  end

endmodule
