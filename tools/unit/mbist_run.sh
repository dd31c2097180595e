#!/usr/bin/env bash
# ============================================================================
# mbist_run.sh : build and run the memory BIST testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_c}
rtl=${RTL_DIR:-$root/rtl}
simulator=${1:-verilator}
: "${PDK_ROOT:?PDK_ROOT is not set}"
mkdir -p "$build"
cd "$build"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=(
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$rtl/bdp_clock_gate.sv"
  "$rtl/bdp_sram_sp.sv"
  "$rtl/bdp_sram_tp.sv"
  "$rtl/bdp_mbist_collar.sv"
  "$rtl/bdp_mbist.sv"
  "$root/tests/unit/mbist_tb.sv"
)
for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "missing $file" >&2; exit 1; }
done

# Kit models raise style warnings, which are not failures
case $simulator in
  verilator)
    verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      +define+FUNCTIONAL --top-module mbist_tb -Mdir obj_mbist "${files[@]}" \
      > mbist_verilator_build.log 2>&1 || { tail -40 mbist_verilator_build.log; exit 1; }
    ./obj_mbist/Vmbist_tb | tee mbist_verilator.log
    ;;
  poppy)
    poppy sim +define+FUNCTIONAL --top mbist_tb "${files[@]}" | tee mbist_poppy.log
    ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 1
    ;;
esac

grep -q '^mbist_tb: 1 passed, 0 failed$' mbist_"$simulator".log
