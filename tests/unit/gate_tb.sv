// ============================================================================
// gate_tb.sv : beam gate, ping sequencer and history pods testbench
// ============================================================================

`timescale 1ns / 1ps

module gate_tb;

  localparam int NUM_LANES = 4;

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    return low + (next_random() % (high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Clock, reset and cycle count
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #4.3475 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Receive FIFO model
  // --------------------------------------------------------------------------

  logic [31:0] stream [$];
  logic        stream_clean [$];
  int          stream_fan [$];
  int          stream_beam [$];
  int          read_index = 0;
  int          arrived = 0;
  int          arrival_percent = 90;
  logic        flushing = 1'b0;
  logic        head_valid;
  logic [31:0] head_data;
  logic        pop;

  assign head_valid = !flushing && read_index < arrived;
  assign head_data  = (read_index < stream.size()) ? stream[read_index] : 32'd0;

  always @(posedge clk) begin
    if (pop && head_valid) begin
      read_index <= read_index + 1;
    end
    if (arrived < stream.size() && pick(1, 100) <= arrival_percent) begin
      arrived <= arrived + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Devices under test
  // --------------------------------------------------------------------------

  logic        ph_idle;
  logic        ph_collect;
  logic        ph_detect;
  logic        ph_report;
  logic        ph_bist;
  logic        collecting;
  logic        detecting;
  logic        reporting;
  logic        detect_interval;
  logic        hold_pop;
  logic        ping_arm;
  logic        collect_end;
  logic        overrun_seen;
  logic        stray_beat;
  logic        ping_error;
  logic        has_samples;
  logic [12:0] last_sample;
  logic        bist_active = 1'b0;
  logic        apply_request = 1'b0;
  logic        apply_grant;

  logic        gate_winb_en;
  logic [7:0]  gate_winb_addr;
  logic        seq_winb_en;
  logic [7:0]  seq_winb_addr;
  logic [31:0] win_dout;
  logic [31:0] win_q;

  logic        hw_en;
  logic [3:0]  hw_bank;
  logic [8:0]  hw_addr;
  logic        hw_half;
  logic [27:0] hw_sample;

  logic [NUM_LANES-1:0]       desc_valid;
  logic [NUM_LANES-1:0][7:0]  desc_beam;
  logic [NUM_LANES-1:0][12:0] desc_start;
  logic [NUM_LANES-1:0][5:0]  desc_n;
  logic [NUM_LANES-1:0]       desc_method;
  logic [NUM_LANES-1:0]       desc_take = '0;
  logic [NUM_LANES-1:0]       det_valid = '0;
  logic [NUM_LANES-1:0][7:0]  det_beam;
  logic [NUM_LANES-1:0][31:0] det_entry;
  logic [NUM_LANES-1:0]       det_ack;
  logic [NUM_LANES-1:0]       lane_busy = '0;

  logic        deta_en;
  logic [7:0]  deta_addr;
  logic [31:0] deta_din;
  logic        report_start;
  logic        report_done = 1'b0;
  logic        tracker_busy = 1'b0;
  logic        busy;
  logic        det_ready;
  logic        framing_flag;
  logic        overrun_event;
  logic        ping_framing_error;

  bdp_beam_gate #(.NUM_LANES(NUM_LANES)) u_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .pop          (pop),
    .flushing     (flushing),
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
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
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
    .busy               (busy),
    .det_ready          (det_ready),
    .framing_flag       (framing_flag),
    .overrun_event      (overrun_event),
    .ping_framing_error (ping_framing_error)
  );

  // Window table with the core's port B steering and output register
  logic        table_a_en = 1'b0;
  logic [7:0]  table_a_addr = 8'd0;
  logic [31:0] table_a_din = 32'd0;
  logic        table_b_en;
  logic [7:0]  table_b_addr;

  assign table_b_en   = ph_collect ? gate_winb_en : (ph_detect ? seq_winb_en : 1'b0);
  assign table_b_addr = ph_collect ? gate_winb_addr : seq_winb_addr;

  bdp_sram_tp u_win_tbl (
    .clk         (clk),
    .clk_en      (1'b1),
    .scan_en     (1'b0),
    .a_men       (table_a_en),
    .a_wen       (table_a_en),
    .a_addr      (table_a_addr),
    .a_din       (table_a_din),
    .a_bm        ({32{1'b1}}),
    .b_men       (table_b_en),
    .b_ren       (table_b_en),
    .b_addr      (table_b_addr),
    .b_dout      (win_dout),
    .bist_en     (1'b0),
    .a_bist_men  (1'b0),
    .a_bist_wen  (1'b0),
    .a_bist_addr (8'd0),
    .a_bist_din  (32'd0),
    .a_bist_bm   (32'd0),
    .b_bist_men  (1'b0),
    .b_bist_ren  (1'b0),
    .b_bist_addr (8'd0)
  );

  always @(posedge clk) begin
    win_q <= win_dout;
  end

  // History pods, lane l reads pod l
  logic [3:0][2:0]       pod_rd_en = '0;
  logic [3:0][8:0]       pod_rd_addr = '0;
  logic [3:0][2:0][63:0] pod_dout;

  for (genvar p = 0; p < 4; p++) begin : g_pod
    bdp_hist_pod #(.POD(p)) u_pod (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .collecting    (collecting),
      .detecting     (detecting),
      .hw_en         (hw_en && (hw_bank / 4'd3) == 4'(p)),
      .hw_bank       (2'(hw_bank % 4'd3)),
      .hw_addr       (hw_addr),
      .hw_half       (hw_half),
      .hw_sample     (hw_sample),
      .rd_en         (pod_rd_en[p]),
      .rd_addr       (pod_rd_addr[p]),
      .dout          (pod_dout[p]),
      .bist_active   (bist_active),
      .bist_en_macro (1'b0),
      .bist_men      (1'b0),
      .bist_wen      (1'b0),
      .bist_ren      (1'b0),
      .bist_addr     (9'd0),
      .bist_data     (3'b000)
    );
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("%t FAIL %s", $realtime, message);
    end
  endtask

  // Reference windows and the expected sample of every beam and fan
  logic [19:0] windows [256];
  logic [27:0] expected_sample [256][64];
  int          expected_last;
  logic        expected_has_samples;

  function automatic int clamp_width(input logic [19:0] window);
    return (window[18:13] > 6'd48) ? 48 : int'(window[18:13]);
  endfunction

  function automatic int expected_n(input int beam);
    int start;
    int width;
    int span;
    if (!expected_has_samples) begin
      return 0;
    end
    start = int'(windows[beam][12:0]);
    width = clamp_width(windows[beam]);
    span  = expected_last + 1 - start;
    if (span < 0) begin
      span = 0;
    end
    return (span < width) ? span : width;
  endfunction

  // Every clean in-window pop must reach its bank enable at pop edge + 4,
  // so that the macro captures it at edge 5. The count read at the pop edge
  // still holds the cycle before it.
  typedef struct {
    int          due;
    int          bank;
    int          address;
    int          half;
    logic [27:0] sample;
  } write_t;

  write_t expected_writes [$];
  int     writes_seen = 0;
  logic   writes_blocked = 1'b0;

  always @(posedge clk) begin
    int beam;
    int fan;
    int offset;
    int word;
    if (pop && head_valid && ph_collect && !bist_active && stream_clean[read_index]) begin
      beam   = stream_beam[read_index];
      fan    = stream_fan[read_index];
      offset = fan - int'(windows[beam][12:0]);
      if (offset >= 0 && offset < clamp_width(windows[beam])) begin
        word = offset / 2;
        expected_writes.push_back('{cycle + 5, (beam % 4) * 3 + word % 3, (beam / 4) * 8 + word / 3, offset % 2,
                                    expected_sample[beam][fan]});
      end
    end
  end

  function automatic logic [2:0] pod_bank_en(input int p);
    case (p)
      0: return g_pod[0].u_pod.bank_en;
      1: return g_pod[1].u_pod.bank_en;
      2: return g_pod[2].u_pod.bank_en;
      default: return g_pod[3].u_pod.bank_en;
    endcase
  endfunction

  function automatic logic [8:0] pod_bank_addr(input int p);
    case (p)
      0: return g_pod[0].u_pod.bank_addr;
      1: return g_pod[1].u_pod.bank_addr;
      2: return g_pod[2].u_pod.bank_addr;
      default: return g_pod[3].u_pod.bank_addr;
    endcase
  endfunction

  function automatic logic [27:0] pod_bank_sample(input int p);
    case (p)
      0: return g_pod[0].u_pod.bank_sample;
      1: return g_pod[1].u_pod.bank_sample;
      2: return g_pod[2].u_pod.bank_sample;
      default: return g_pod[3].u_pod.bank_sample;
    endcase
  endfunction

  function automatic logic pod_mask_high(input int p);
    case (p)
      0: return g_pod[0].u_pod.mask_high;
      1: return g_pod[1].u_pod.mask_high;
      2: return g_pod[2].u_pod.mask_high;
      default: return g_pod[3].u_pod.mask_high;
    endcase
  endfunction

  always @(negedge clk) begin
    logic [2:0] enables;
    for (int p = 0; p < 4; p++) begin
      enables = pod_bank_en(p);
      for (int k = 0; k < 3; k++) begin
        if (enables[k]) begin
          writes_seen++;
          if (detecting) begin
            fail("history write during detection");
          end
          if (expected_writes.size() == 0 || writes_blocked) begin
            fail($sformatf("unexpected history write in bank %0d", 3 * p + k));
          end else if (expected_writes[0].due != cycle || expected_writes[0].bank != 3 * p + k ||
                       expected_writes[0].address != int'(pod_bank_addr(p)) ||
                       expected_writes[0].half != int'(pod_mask_high(p)) ||
                       expected_writes[0].sample != pod_bank_sample(p)) begin
            fail($sformatf("history write bank %0d address %0d at cycle %0d, expected bank %0d address %0d at %0d",
                           3 * p + k, pod_bank_addr(p), cycle, expected_writes[0].bank,
                           expected_writes[0].address, expected_writes[0].due));
            void'(expected_writes.pop_front());
          end else begin
            void'(expected_writes.pop_front());
          end
        end
      end
    end
    while (expected_writes.size() != 0 && expected_writes[0].due < cycle) begin
      if (!writes_blocked) begin
        fail($sformatf("history write due at cycle %0d missing", expected_writes[0].due));
      end
      void'(expected_writes.pop_front());
    end
  end

  // No pop while a ring request is being applied in idle
  always @(negedge clk) begin
    if (ph_idle && apply_request && pop && head_valid) begin
      fail("beat popped while a request was applied");
    end
    if (apply_grant && !(ph_idle && apply_request)) begin
      fail("grant outside idle");
    end
  end

  // Arbiter: lowest lane first
  always @(negedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (det_ack[lane] && ph_detect) begin
        for (int lower = 0; lower < lane; lower++) begin
          if (det_valid[lower]) begin
            fail($sformatf("lane %0d acknowledged before lane %0d", lane, lower));
          end
        end
      end
    end
  end

  // Detection buffer writes and report start
  int   detection_writes = 0;
  logic beam_written [256];
  int   collect_end_cycle = -1;
  int   detect_start_cycle = -1;
  int   last_write_cycle = -1;
  int   report_start_count = 0;
  int   interval_cycles = 0;

  always @(negedge clk) begin
    if (deta_en) begin
      detection_writes++;
      last_write_cycle = cycle;
      if (beam_written[deta_addr]) begin
        fail($sformatf("beam %0d written twice", deta_addr));
      end
      beam_written[deta_addr] = 1'b1;
      if (deta_din != {24'h00D0_00, deta_addr}) begin
        fail($sformatf("beam %0d entry %h", deta_addr, deta_din));
      end
    end
    if (report_start) begin
      report_start_count++;
      if (detection_writes != 256 || last_write_cycle != cycle - 1) begin
        fail($sformatf("report start after %0d writes", detection_writes));
      end
    end
    if (detect_interval) begin
      interval_cycles++;
    end
  end

  logic ph_collect_last = 1'b0;
  logic detecting_last = 1'b0;

  always @(negedge clk) begin
    if (ph_collect_last && !ph_collect) begin
      collect_end_cycle = cycle;
    end
    if (!detecting_last && detecting) begin
      detect_start_cycle = cycle;
      if (cycle != collect_end_cycle + 6) begin
        fail($sformatf("detection started %0d cycles after collection", cycle - collect_end_cycle));
      end
    end
    ph_collect_last = ph_collect;
    detecting_last  = detecting;
  end

  // --------------------------------------------------------------------------
  // Lane models
  // --------------------------------------------------------------------------

  int descriptors_taken = 0;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [7:0]  beam;
    logic [12:0] start;
    logic [5:0]  count;
    logic        result_pending = 1'b0;
    int          next_beam_in_lane = 0;

    initial begin
      det_beam[lane]  = 8'd0;
      det_entry[lane] = 32'd0;
      forever begin
        @(negedge clk);
        if (!rst_n || !ph_detect) begin
          next_beam_in_lane = 0;
        end
        if (desc_valid[lane] && !result_pending) begin
          beam  = desc_beam[lane];
          start = desc_start[lane];
          count = desc_n[lane];
          descriptors_taken++;
          if (!detecting) begin
            fail("descriptor outside detection");
          end
          if (int'(beam) != lane + NUM_LANES * next_beam_in_lane) begin
            fail($sformatf("lane %0d got beam %0d", lane, beam));
          end
          if (start != windows[beam][12:0] || desc_method[lane] != windows[beam][19] ||
              int'(count) != expected_n(beam)) begin
            fail($sformatf("beam %0d descriptor start %0d n %0d method %b, expected n %0d",
                           beam, start, count, desc_method[lane], expected_n(beam)));
          end
          next_beam_in_lane++;
          desc_take[lane] = 1'b1;
          lane_busy[lane] = 1'b1;
          @(negedge clk);
          desc_take[lane] = 1'b0;

          // Read back the words that hold samples of this ping
          for (int step = 0; step < 26; step++) begin
            if (step < 24) begin
              pod_rd_en[lane]   = 3'(1 << (step % 3));
              pod_rd_addr[lane] = 9'((beam / 4) * 8 + step / 3);
            end else begin
              pod_rd_en[lane] = 3'b000;
            end
            if (step >= 2) begin
              check_word(lane, int'(beam), int'(start), int'(count), step - 2);
            end
            @(negedge clk);
          end
          repeat (22) @(negedge clk);
          lane_busy[lane] = 1'b0;
          result_pending = 1'b1;
          fork
            post_result(lane, beam);
          join_none
        end
      end
    end

    task automatic post_result(input int lane_index, input logic [7:0] result_beam);
      repeat (pick(0, 2)) @(negedge clk);
      det_valid[lane_index] = 1'b1;
      det_beam[lane_index]  = result_beam;
      det_entry[lane_index] = {24'h00D0_00, result_beam};
      do begin
        @(posedge clk);
      end while (!det_ack[lane_index]);
      @(negedge clk);
      det_valid[lane_index] = 1'b0;
      result_pending = 1'b0;
    endtask
  end

  logic [63:0]          captured [NUM_LANES];
  logic [3:0][2:0]      read_delayed = '0;

  always @(posedge clk) begin
    read_delayed <= pod_rd_en;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int k = 0; k < 3; k++) begin
        if (read_delayed[lane][k]) begin
          captured[lane] <= pod_dout[lane][k];
        end
      end
    end
  end

  task automatic check_word(input int lane, input int beam, input int start, input int count, input int word);
    logic [63:0] value;
    value = captured[lane];
    for (int half = 0; half < 2; half++) begin
      int offset;
      offset = 2 * word + half;
      if (offset < count) begin
        if (value[32 * half +: 32] !== {4'd0, expected_sample[beam][start + offset]}) begin
          fail($sformatf("beam %0d offset %0d reads %h, expected %h", beam, offset, value[32 * half +: 32],
                         expected_sample[beam][start + offset]));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Ping generator
  // --------------------------------------------------------------------------

  typedef enum int {
    CASE_GOOD,
    CASE_SHORT,
    CASE_LONG,
    CASE_EARLY_END,
    CASE_RESTART,
    CASE_FLUSH,
    CASE_EMPTY,
    CASE_BIST,
    CASE_APPLY
  } case_t;

  task automatic load_windows();
    for (int beam = 0; beam < 256; beam++) begin
      windows[beam] = {1'(pick(0, 1)), 6'(pick(0, 63)), 13'(pick(0, 40))};
      if (pick(0, 9) == 0) begin
        windows[beam][18:13] = 6'd0;
      end
      @(negedge clk);
      table_a_en   = 1'b1;
      table_a_addr = 8'(beam);
      table_a_din  = {12'd0, windows[beam]};
    end
    @(negedge clk);
    table_a_en = 1'b0;
  endtask

  function automatic logic [31:0] make_beat(input int beam, input int fan, input logic start, input logic last,
                                            input logic fan_start, input logic record = 1'b1);
    logic [15:0] magnitude;
    logic [11:0] phase;
    logic        mute;
    magnitude = 16'(next_random());
    phase     = 12'(next_random());
    mute      = (pick(0, 15) == 0);
    if (record) begin
      expected_sample[beam][fan] = {phase, mute ? 16'd0 : magnitude};
    end
    return {magnitude, phase, mute, fan_start, last, start};
  endfunction

  task automatic push(input logic [31:0] beat, input int beam, input int fan, input logic clean);
    stream.push_back(beat);
    stream_beam.push_back(beam);
    stream_fan.push_back(fan);
    stream_clean.push_back(clean);
  endtask

  // Builds one ping and the expected last sample
  task automatic build_ping(input case_t kind, input int fans);
    int   error_fan;
    int   error_beam;
    logic clean;
    error_fan  = pick(1, fans - 2);
    error_beam = (pick(0, 1) == 0) ? 255 : pick(1, 254);
    clean      = 1'b1;
    expected_has_samples = 1'b1;
    expected_last        = fans - 1;

    if (kind == CASE_EMPTY) begin
      push(make_beat(0, 0, 1'b1, 1'b1, 1'b1), 0, 0, 1'b0);
      expected_has_samples = 1'b0;
      return;
    end

    for (int fan = 0; fan < fans; fan++) begin
      for (int beam = 0; beam < 256; beam++) begin
        logic last;
        last = (fan == fans - 1 && beam == 255);
        if (kind == CASE_SHORT && fan == error_fan && beam == error_beam) begin
          push(make_beat(0, fan + 1, 1'b0, 1'b0, 1'b1, 1'b0), 0, fan + 1, 1'b0);
          clean         = 1'b0;
          expected_last = error_fan - 1;
          break;
        end
        if (kind == CASE_EARLY_END && fan == fans - 1 && beam == (error_beam == 255 ? 254 : error_beam)) begin
          push(make_beat(beam, fan, 1'b0, 1'b1, 1'b0, 1'b0), beam, fan, 1'b0);
          expected_last = fans - 2;
          return;
        end
        if (kind == CASE_RESTART && fan == error_fan && beam == error_beam) begin
          push(make_beat(0, 0, 1'b1, 1'b0, 1'b1, 1'b0), 0, 0, 1'b0);
          expected_last = error_fan - 1;
          for (int extra = 1; extra < 300; extra++) begin
            push(make_beat(extra % 256, extra / 256, 1'b0, 1'b0, extra % 256 == 0, 1'b0), extra % 256, extra / 256, 1'b0);
          end
          return;
        end
        push(make_beat(beam, fan, fan == 0 && beam == 0, last, beam == 0), beam, fan, clean);
      end
      if (kind == CASE_LONG && fan == error_fan && clean) begin
        push(make_beat(0, fan, 1'b0, 1'b0, 1'b0, 1'b0), 0, fan, 1'b0);
        clean         = 1'b0;
        expected_last = error_fan;
      end
    end
  endtask

  task automatic wait_idle(input int limit);
    int count;
    count = 0;
    while (!ph_idle && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (!ph_idle) begin
      fail("core did not return to idle");
    end
  endtask

  // Framer and tracker stand-ins
  initial begin
    forever begin
      @(negedge clk);
      if (report_start) begin
        repeat (pick(20, 60)) @(negedge clk);
        tracker_busy = 1'b1;
        report_done  = 1'b1;
        @(negedge clk);
        report_done = 1'b0;
        repeat (pick(0, 20)) @(negedge clk);
        if (!ph_report) begin
          fail("report ended while the tracker was busy");
        end
        tracker_busy = 1'b0;
      end
    end
  end

  task automatic run_ping(input case_t kind);
    int fans;
    int threshold;
    int writes_before;
    fans = pick(8, 60);
    for (int beam = 0; beam < 256; beam++) begin
      beam_written[beam] = 1'b0;
    end
    detection_writes   = 0;
    report_start_count = 0;
    interval_cycles    = 0;
    writes_blocked     = 1'b0;
    build_ping(kind, fans);

    if (kind == CASE_APPLY) begin
      apply_request = 1'b1;
      arrived       = stream.size() > read_index + 4 ? read_index + 4 : stream.size();
      repeat (pick(3, 8)) @(negedge clk);
      if (!ph_idle || read_index != 0) begin
        fail("ping started while a request was applied");
      end
      apply_request = 1'b0;
    end

    if (kind == CASE_FLUSH || kind == CASE_BIST) begin
      threshold = 256 * pick(2, 6) + pick(0, 255);
      wait (read_index > threshold);
      @(negedge clk);
      if (kind == CASE_FLUSH) begin
        flushing = 1'b1;
        expected_last = stream_fan[read_index - 1] - ((stream_beam[read_index - 1] == 255) ? 0 : 1);
        stream.delete();
        stream_beam.delete();
        stream_fan.delete();
        stream_clean.delete();
        read_index = 0;
        arrived    = 0;
        repeat (10) @(negedge clk);
        flushing = 1'b0;
      end else begin
        bist_active    = 1'b1;
        @(negedge clk);
        writes_blocked = 1'b1;
        repeat (pick(50, 200)) @(negedge clk);
        bist_active = 1'b0;
        wait_idle(400);
        expected_writes.delete();
        return;
      end
    end

    while (ph_idle && read_index == 0) begin
      @(negedge clk);
    end
    wait_idle(200000);
    if (report_start_count != 1) begin
      fail($sformatf("report started %0d times", report_start_count));
    end
    if (interval_cycles != last_write_cycle + 1 - collect_end_cycle) begin
      fail($sformatf("detect interval %0d cycles, expected %0d", interval_cycles, last_write_cycle + 1 - collect_end_cycle));
    end
    if (ping_framing_error != (kind != CASE_GOOD && kind != CASE_APPLY)) begin
      fail($sformatf("framing error %b after case %0d", ping_framing_error, kind));
    end
    if (overrun_count != ((kind == CASE_RESTART) ? 1 : 0)) begin
      fail($sformatf("overrun %0d after case %0d", overrun_count, kind));
    end
    if (!det_ready) begin
      fail("detections not ready after report");
    end
    $display("case %0d: %0d fans, last sample %0d (%0d), %0d history writes, detect %0d cycles", kind, fans,
             last_sample, expected_last, writes_seen, interval_cycles);
  endtask

  int overrun_count = 0;

  always @(negedge clk) begin
    if (overrun_event) begin
      overrun_count++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int unsigned seed;

  initial begin
    case_t kind;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed * 32'h9E37_79B9 + 32'h2545_F491;
    void'(next_random());

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index <= int'(CASE_APPLY); index++) begin
        kind = case_t'(index);
        load_windows();
        stream.delete();
        stream_beam.delete();
        stream_fan.delete();
        stream_clean.delete();
        read_index      = 0;
        arrived         = 0;
        overrun_count   = 0;
        arrival_percent = pick(60, 100);
        run_ping(kind);
        if (read_index != stream.size()) begin
          repeat (2000) @(negedge clk);
        end
      end
    end

    $display("history writes %0d, descriptors %0d, errors %0d", writes_seen, descriptors_taken, error_count);
    if (error_count != 0) begin
      $error("gate_tb FAILED");
    end else begin
      $display("gate_tb PASSED");
    end
    $finish;
  end

endmodule
