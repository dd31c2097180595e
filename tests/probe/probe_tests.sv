// ==============================================================================
// probe_tests.sv : BIST stop probe test for the chip bench
// ==============================================================================
// Text inserted into the chip bench's module by make_probe_bench.py, run as
// +test=probe. Plusargs:
//   +probe_mode=detect|collect|report|idle|done|done_detect  where bist_en rises
//   +probe_method=0|1      method of every window (width 48, start 0)
//   +probe_pulse=N         bist_en high for N core cycles (stopped runs)
//   +probe_pulse_to=M      pulses N .. M in turn
//   +probe_from=S +probe_count=K   stop points S .. S+K-1: core cycles after
//                          detecting rose (detect), after collection started
//                          (collect), after the first frame word (report), or
//                          cycles that bist_en stays high after bist_done (done,
//                          done_detect; the latter rises 1000 cycles into detection)
//   +probe_search=1        per stop point, the earliest ping start taken whole
//   +probe_reset=1         a core reset before each trial
//   +probe_verbose         the monitor's line at each BIST phase end

  int    probe_method   = 1;
  int    probe_pulse    = 17;
  int    probe_from     = 1000;
  int    probe_count    = 1;
  int    probe_search   = 0;
  int    probe_pulse_to = -1;
  int    probe_reset    = 0;
  int    probe_fans     = 2;
  string probe_mode     = "detect";

  // Window table into the model, read from the macro, since a stopped run
  // leaves part of it written
  task automatic probe_sync_windows();
    for (int b = 0; b < BEAMS; b++)
      model.windows[b] = dut.u_core.u_win_tbl.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[b][19:0];
  endtask

  // One trial's figures
  typedef struct {
    real    fall_to_pin;
    real    rise_to_pin;
    bit     taken;
    longint rise_to_end;
    longint fall_to_end;
    int     offset0;
    int     offset1;
    int     beam0;
    int     beam1;
    string  phase;
    bit     done;
    int     idle_results;
    bit     work_at_end;
  } probe_result_t;

  // One stop with bist_en high for pulse cycles (or until bist_done and point
  // cycles more), then a ping start delay cycles after bist_en falls. A ping
  // counts as taken when collection starts for it; a taken ping's frame is
  // checked whole against the model.
  task automatic probe_trial(int point, int pulse, int delay, output probe_result_t result);
    int       collections_before;
    int       idle_before;
    bdp_model saved;
    bit       full_run;
    bit       model_ended;

    full_run    = (probe_mode == "done" || probe_mode == "done_detect");
    model_ended = 1'b0;
    idle_before = u_probe.idle_results;
    clear_faults();
    repeat (50) @(negedge core_clk);

    // Core reset
    if (probe_reset) begin
      core_reset_pulse(16);
      after_core_reset();
      wait_flush();
      wait_core(100);
      set_control(32'h0000_0006);
    end

    ping_fans = (probe_mode == "collect") ? 8 : probe_fans;
    frame_cut = (probe_mode == "report");
    fork
      if (probe_mode != "idle" && probe_mode != "done")
        send_ping();

      // Stop
      begin
        case (probe_mode)
          "detect": begin
            wait (u_probe.detecting === 1'b1);
            repeat (point) @(negedge core_clk);
          end
          "collect": begin
            wait (u_probe.ph_collect === 1'b1);
            repeat (point) @(negedge core_clk);
          end
          "done_detect": begin
            wait (u_probe.detecting === 1'b1);
            repeat (1000) @(negedge core_clk);
          end
          "report": begin
            @(frame_started);
            repeat (point) @(negedge core_clk);
          end
          default: @(negedge core_clk);
        endcase
        bist_en = 1'b1;
        model.bist_start();
        if (probe_mode == "collect")
          stop_ping();
        if (full_run) begin
          wait (bist_done === 1'b1);
          repeat (point) @(negedge core_clk);
          @(negedge core_clk);
        end else begin
          repeat (pulse) @(negedge core_clk);
        end
        bist_en = 1'b0;
        if (!model_ended)
          model.bist_end(full_run ? BIST_ALL_PASS : 14'h0000);
        model_ended = 1'b1;
      end

      // Ping start
      begin
        if (full_run) begin
          wait (bist_done === 1'b1);
          repeat (point + 1 + delay) @(negedge core_clk);
        end else begin
          wait (bist_en === 1'b1);
          wait (bist_en === 1'b0);
          repeat (delay) @(negedge core_clk);
        end
        wait_rx_empty();
        if (!model_ended)
          model.bist_end(BIST_ALL_PASS);
        model_ended = 1'b1;
        probe_sync_windows();
        saved              = model.copy();
        collections_before = u_probe.collections;
        clear_faults();
        ping_fans = probe_fans;
        send_ping();
      end
    join

    // Figures
    repeat (200) @(negedge core_clk);
    wait (u_probe.ph_bist === 1'b0);
    result.taken        = u_probe.collections > collections_before;
    result.fall_to_pin  = (u_probe.start_pin_ns - u_probe.fall_ns) / core_period;
    result.rise_to_pin  = (u_probe.start_pin_ns - u_probe.rise_ns) / core_period;
    result.rise_to_end  = u_probe.phase_end - u_probe.rise_cycle;
    result.fall_to_end  = u_probe.phase_end - u_probe.fall_cycle;
    result.offset0      = u_probe.rise_offset[0];
    result.offset1      = u_probe.rise_offset[1];
    result.beam0        = u_probe.rise_beam[0];
    result.beam1        = u_probe.rise_beam[1];
    result.phase        = u_probe.rise_phase;
    result.done         = u_probe.done_seen;
    result.idle_results = u_probe.idle_results - idle_before;
    result.work_at_end  = u_probe.work_at_end;
    frame_cut = 1'b0;

    // Frame check, or the model as before a dropped ping
    if (result.taken) begin
      check_frame($sformatf("probe ping %0.2f cycles after the fall", result.fall_to_pin));
    end else begin
      model = saved;
      model.framing_last = 1'b1;
      wait_core(100);
    end
  endtask

  task automatic probe_print(int point, int pulse, int delay, probe_result_t result);
    $display("PROBE_RESULT mode=%s method=%0d pulse=%0d point=%0d delay=%0d taken=%0d fall_to_pin=%0.3f rise_to_pin=%0.3f rise_to_end=%0d fall_to_end=%0d offsets=%0d,%0d beams=%0d,%0d phase=%s done=%0d idle_results=%0d work_at_end=%0d errors=%0d",
             probe_mode, probe_method, pulse, point, delay, result.taken, result.fall_to_pin, result.rise_to_pin,
             result.rise_to_end, result.fall_to_end, result.offset0, result.offset1, result.beam0, result.beam1,
             result.phase, result.done, result.idle_results, result.work_at_end, errors);
  endtask

  task automatic test_probe();
    probe_result_t trial;

    // Plusargs
    void'($value$plusargs("probe_mode=%s", probe_mode));
    void'($value$plusargs("probe_method=%d", probe_method));
    void'($value$plusargs("probe_pulse=%d", probe_pulse));
    void'($value$plusargs("probe_from=%d", probe_from));
    void'($value$plusargs("probe_count=%d", probe_count));
    void'($value$plusargs("probe_search=%d", probe_search));
    void'($value$plusargs("probe_fans=%d", probe_fans));
    void'($value$plusargs("probe_pulse_to=%d", probe_pulse_to));
    void'($value$plusargs("probe_reset=%d", probe_reset));
    if (probe_pulse_to < probe_pulse)
      probe_pulse_to = probe_pulse;
    u_probe.verbose = $test$plusargs("probe_verbose");

    // Chip set-up and a first ping
    power_up(0);
    read_id();
    set_control(32'h0000_0006);
    clear_plan();
    for (int b = 0; b < BEAMS; b++)
      plan_echo(b, 1000, 2500, 30000, 120, 0, 48, probe_method[0]);
    load_windows(1'b1);
    ping_fans = probe_fans;
    ping_and_check("probe first ping");

    // Stops, each with a late ping start first
    for (int pulse = probe_pulse; pulse <= probe_pulse_to; pulse++)
    for (int point = probe_from; point < probe_from + probe_count; point++) begin
      int earliest;
      probe_trial(point, pulse, 300, trial);
      probe_print(point, pulse, 300, trial);
      if (!trial.taken)
        $display("PROBE_WARN late ping start not taken at point %0d", point);
      if (probe_search == 0)
        continue;

      // From before the phase end upward, until one is taken
      earliest = int'(trial.fall_to_end) - 8;
      if (probe_mode == "done" || probe_mode == "done_detect")
        earliest = int'(trial.fall_to_end) - 12;
      else if (earliest < 0)
        earliest = 0;
      for (int delay = earliest; delay <= int'(trial.fall_to_end) + 8; delay++) begin
        probe_trial(point, pulse, delay, trial);
        probe_print(point, pulse, delay, trial);
        if (trial.taken && delay == earliest)
          $display("PROBE_WARN first delay %0d already taken at point %0d", delay, point);
        if (trial.taken)
          break;
      end
    end
  endtask
