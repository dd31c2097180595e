// ==============================================================================
// bist_probe_monitor.sv : BIST phase end and lane activity monitor
// ==============================================================================
// Bound into the probe copy of the chip bench by absolute hierarchical names.
// A figure of N cycles means that ph_bist is low after the N-th core_clk
// rising edge after the pin change of bist_en, which the bench drives at the
// falling edge.

`timescale 1ns / 1ps

module bist_probe_monitor;

  localparam int  LANES          = 2;
  localparam real RX_HALF_PERIOD = 5.0;

  // Chip pins and sequencer phases
  wire core_clk = bdp_chip_tb.core_clk;
  wire rx_clk   = bdp_chip_tb.rx_clk;
  wire bist_pin = bdp_chip_tb.bist_en;

  wire ph_bist     = bdp_chip_tb.dut.u_core.u_seq.ph_bist;
  wire ph_idle     = bdp_chip_tb.dut.u_core.u_seq.ph_idle;
  wire ph_collect  = bdp_chip_tb.dut.u_core.u_seq.ph_collect;
  wire ph_detect   = bdp_chip_tb.dut.u_core.u_seq.ph_detect;
  wire ph_report   = bdp_chip_tb.dut.u_core.u_seq.ph_report;
  wire detecting   = bdp_chip_tb.dut.u_core.u_seq.detecting;
  wire bist_active = bdp_chip_tb.dut.u_core.u_mbist.bist_active;
  wire bist_done   = bdp_chip_tb.dut.u_core.u_mbist.bist_done;

  // Lanes
  wire [LANES-1:0] lane_take;
  wire [LANES-1:0] lane_work;
  wire [LANES-1:0] lane_result;
  wire [LANES-1:0][7:0] lane_beam;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_take[lane]   = bdp_chip_tb.dut.u_core.g_lane[lane].u_lane.desc_take;
    assign lane_result[lane] = bdp_chip_tb.dut.u_core.g_lane[lane].u_lane.det_valid;
    assign lane_beam[lane]   = bdp_chip_tb.dut.u_core.g_lane[lane].u_lane.desc_beam;

    // Built from the lane's own flags, since the output that reports them
    // exists only in the mended release
    assign lane_work[lane]   = bdp_chip_tb.dut.u_core.g_lane[lane].u_lane.desc_valid ||
                               bdp_chip_tb.dut.u_core.g_lane[lane].u_lane.busy ||
                               bdp_chip_tb.dut.u_core.g_lane[lane].u_lane.beam_done ||
                               bdp_chip_tb.dut.u_core.g_lane[lane].u_lane.solve_start ||
                               bdp_chip_tb.dut.u_core.g_lane[lane].u_lane.solve_busy ||
                               bdp_chip_tb.dut.u_core.g_lane[lane].u_lane.det_valid;
  end

  // Edge counts
  longint cycle        = 0;
  longint detect_start = -1;
  longint take_cycle[LANES];
  int     take_beam[LANES];

  // Last stop
  longint  rise_cycle       = -1;
  longint  fall_cycle       = -1;
  realtime rise_ns          = 0.0;
  realtime fall_ns          = 0.0;
  longint  phase_end        = -1;
  longint  active_fall      = -1;
  longint  work_end         = -1;
  longint  rise_from_detect = -1;
  int      rise_offset[LANES];
  int      rise_beam[LANES];
  string   rise_phase       = "";
  bit      done_seen        = 1'b0;
  int      idle_results     = 0;
  bit      ph_bist_last     = 1'b0;
  bit      active_last      = 1'b0;
  bit      work_last        = 1'b0;
  bit      detecting_last   = 1'b0;
  bit      verbose          = 1'b1;
  bit      work_at_end      = 1'b0;
  bit [LANES-1:0] result_last = '0;

  // Ping start at the pins and its collection
  realtime start_pin_ns    = -1.0;
  int      collections     = 0;
  bit      collect_last    = 1'b0;
  bit      start_beat_last = 1'b0;

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      take_cycle[lane]  = -1;
      take_beam[lane]   = -1;
      rise_offset[lane] = -1;
      rise_beam[lane]   = -1;
    end

  function automatic string phase_name();
    if (ph_collect) return "collect";
    if (ph_detect)  return "detect";
    if (ph_report)  return "report";
    if (ph_bist)    return "bist";
    return "idle";
  endfunction

  always @(posedge core_clk)
    cycle++;

  // Pin changes of bist_en
  always @(bist_pin) begin
    if (bist_pin) begin
      rise_ns          = $realtime;
      rise_cycle       = cycle;
      rise_phase       = phase_name();
      rise_from_detect = (detect_start >= 0 && ph_detect) ? cycle - detect_start : -1;
      done_seen        = 1'b0;
      phase_end        = -1;
      active_fall      = -1;
      work_end         = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        rise_offset[lane] = (take_cycle[lane] >= 0) ? int'(cycle - take_cycle[lane]) : -1;
        rise_beam[lane]   = take_beam[lane];
      end
    end else begin
      fall_ns    = $realtime;
      fall_cycle = cycle;
    end
  end

  // Sampled at the falling edge: the state after rising edge number cycle
  always @(negedge core_clk) begin
    if (detecting && !detecting_last)
      detect_start = cycle;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_take[lane]) begin
        take_cycle[lane] = cycle + 1;
        take_beam[lane]  = int'(lane_beam[lane]);
      end

    // BIST phase
    if (!ph_bist && ph_bist_last) begin
      phase_end   = cycle;
      work_at_end = |lane_work;
      if (verbose)
        $display("PROBE phase_end at %0t: rise in %s (detect cycle %0d, lane offsets %0d %0d, beams %0d %0d), rise to end %0d, fall to end %0d, active fall %0d, lanes idle %0d, done %0b",
                 $realtime, rise_phase, rise_from_detect, rise_offset[0], rise_offset[1], rise_beam[0], rise_beam[1],
                 phase_end - rise_cycle, phase_end - fall_cycle, active_fall - rise_cycle, work_end - rise_cycle, done_seen);
    end
    if (!bist_active && active_last)
      active_fall = cycle;
    if (!(|lane_work) && work_last)
      work_end = cycle;
    if (bist_done)
      done_seen = 1'b1;

    // Lane results outside a ping
    for (int lane = 0; lane < LANES; lane++)
      if (lane_result[lane] && !result_last[lane] && ph_idle) begin
        idle_results++;
        $display("PROBE idle_result lane %0d at %0t", lane, $realtime);
      end

    // Collections
    if (ph_collect && !collect_last)
      collections++;

    ph_bist_last   = ph_bist;
    active_last    = bist_active;
    work_last      = |lane_work;
    result_last    = lane_result;
    collect_last   = ph_collect;
    detecting_last = detecting;
  end

  // The bench drives a beat at the falling rx_clk edge, half a period before
  // the pins take it
  always @(posedge rx_clk) begin
    bit start_beat;
    start_beat = bdp_chip_tb.rx_valid === 1'b1 && bdp_chip_tb.rx_data[0] === 1'b1;
    if (start_beat && !start_beat_last)
      start_pin_ns = $realtime - RX_HALF_PERIOD;
    start_beat_last = start_beat;
  end

endmodule
