#!/bin/sh
# ==============================================================================
# run_probe.sh : build the probe bench or run one sweep
# ==============================================================================
# Usage: run_probe.sh build RTL_DIR TB_DIR OUT_DIR JOBS
#        run_probe.sh sweep BENCH LOG_DIR NAME PLUSARGS...
# The build is the sign-off's Verilator build of the chip bench, with the
# probe monitor added. A sweep writes NAME.log, and NAME.status and
# NAME.seconds once the bench has ended; it exits with the bench's status.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
mode=${1:-}
[ $# -gt 0 ] && shift

# Verilator build
build() {
  rtl=$1; tb=$2; out=$3; jobs=$4
  kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    $here/cell_models.sv"
  order="bdp_sync bdp_reset_sync bdp_clock_buf bdp_clock_gate bdp_clock_mux bdp_scan_out_mux bdp_sram_sp bdp_sram_tp bdp_rx_fifo
    bdp_ring bdp_core_regs bdp_hist_pod bdp_beam_gate bdp_lane_solve bdp_lane bdp_ping_seq bdp_tracker bdp_framer bdp_mbist_collar
    bdp_mbist bdp_core bdp_chip"
  sources=""
  for module in $order; do sources="$sources $rtl/$module.sv"; done
  mkdir -p "$out"

  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
    --top-module bdp_chip_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    $models $sources "$tb/bdp_model_pkg.sv" "$tb/bdp_chip_tb.sv" "$tb/bdp_output_phase_checks.sv" \
    "$here/bist_probe_monitor.sv" > "$out/build.log" 2>&1 \
    || { grep -m20 "%Error" "$out/build.log"; echo "run_probe: verilator failed, log $out/build.log" >&2; exit 1; }

  # The C++ build takes its job count from here alone, not from a calling make
  unset MAKEFLAGS MFLAGS MAKELEVEL
  make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "run_probe: C++ build failed, log $out/build.log" >&2; exit 1; }
  echo "built $out/obj/bench"
}

# One sweep
sweep() {
  bench=$1; logs=$2; name=$3; shift 3
  mkdir -p "$logs"
  rm -f "$logs/$name.log" "$logs/$name.status" "$logs/$name.seconds"
  start=$(date +%s)
  "$bench" +verilator+seed+1 +test=probe "$@" > "$logs/$name.log" 2>&1 && status=0 || status=$?
  echo $(( $(date +%s) - start )) > "$logs/$name.seconds"
  echo $status > "$logs/$name.status"
  echo "sweep $name: exit $status after $(cat "$logs/$name.seconds") s"
  return $status
}

case $mode in
  build) [ $# -eq 4 ] || { echo "usage: run_probe.sh build RTL_DIR TB_DIR OUT_DIR JOBS" >&2; exit 1; }; build "$@" ;;
  sweep) [ $# -ge 3 ] || { echo "usage: run_probe.sh sweep BENCH LOG_DIR NAME PLUSARGS..." >&2; exit 1; }; sweep "$@" ;;
  *)     echo "usage: run_probe.sh build|sweep ..." >&2; exit 1 ;;
esac
