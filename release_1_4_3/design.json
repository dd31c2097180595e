{
  "top": "bdp_chip",
  "files": [
    "build/eco143/src/rtl/bdp_sync.sv",
    "build/eco143/src/rtl/bdp_reset_sync.sv",
    "build/eco143/src/rtl/bdp_clock_buf.sv",
    "build/eco143/src/rtl/bdp_clock_gate.sv",
    "build/eco143/src/rtl/bdp_clock_mux.sv",
    "build/eco143/src/rtl/bdp_scan_out_mux.sv",
    "build/eco143/src/rtl/bdp_sram_sp.sv",
    "build/eco143/src/rtl/bdp_sram_tp.sv",
    "build/eco143/src/rtl/bdp_rx_fifo.sv",
    "build/eco143/src/rtl/bdp_ring.sv",
    "build/eco143/src/rtl/bdp_core_regs.sv",
    "build/eco143/src/rtl/bdp_hist_pod.sv",
    "build/eco143/src/rtl/bdp_beam_gate.sv",
    "build/eco143/src/rtl/bdp_lane_solve.sv",
    "build/eco143/src/rtl/bdp_lane.sv",
    "build/eco143/src/rtl/bdp_ping_seq.sv",
    "build/eco143/src/rtl/bdp_tracker.sv",
    "build/eco143/src/rtl/bdp_framer.sv",
    "build/eco143/src/rtl/bdp_mbist_collar.sv",
    "build/eco143/src/rtl/bdp_mbist.sv",
    "build/eco143/src/rtl/bdp_core.sv",
    "build/eco143/src/rtl/bdp_chip.sv"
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
    "files": ["build/eco143/src/tb/bdp_model_pkg.sv", "build/eco143/src/tb/bdp_chip_tb.sv", "build/eco143/src/tb/bdp_output_phase_checks.sv"],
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
      "+test=bist +seed=9",
      "+test=reset_clock +seed=10",
      "+test=reset_edge +seed=11",
      "+test=bist_stop +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco143/src/tb/bdp_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/bdp_chip_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
