{
  "top": "bdp_chip",
  "files": [
    "rtl/bdp_sync.sv",
    "rtl/bdp_reset_sync.sv",
    "rtl/bdp_clock_buf.sv",
    "rtl/bdp_clock_gate.sv",
    "rtl/bdp_clock_mux.sv",
    "rtl/bdp_scan_out_mux.sv",
    "rtl/bdp_sram_sp.sv",
    "rtl/bdp_sram_tp.sv",
    "rtl/bdp_rx_fifo.sv",
    "rtl/bdp_ring.sv",
    "rtl/bdp_core_regs.sv",
    "rtl/bdp_hist_pod.sv",
    "rtl/bdp_beam_gate.sv",
    "rtl/bdp_lane_solve.sv",
    "rtl/bdp_lane.sv",
    "rtl/bdp_ping_seq.sv",
    "rtl/bdp_tracker.sv",
    "rtl/bdp_framer.sv",
    "rtl/bdp_mbist_collar.sv",
    "rtl/bdp_mbist.sv",
    "rtl/bdp_core.sv",
    "rtl/bdp_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "rx_clk", "period_ns": 10, "target_ns": 10},
    {"port": "ring_clk", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_rx_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bdp_chip_tb",
    "files": ["tb/bdp_model_pkg.sv", "tb/bdp_chip_tb.sv", "tb/bdp_output_phase_checks.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=ping +seed=1",
      "+test=workload +seed=2",
      "+test=range +seed=3",
      "+test=framing +seed=4",
      "+test=ring +seed=5",
      "+test=reset_alone +seed=6",
      "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_fifo +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=bist +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/bdp_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/bdp_chip_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
