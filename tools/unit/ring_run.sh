#!/usr/bin/env bash
# ============================================================================
# ring_run.sh : build and run the register ring testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_c}
rtl=${RTL_DIR:-$root/rtl}
simulator=${1:-verilator}
seed=${SEED:-1}
mkdir -p "$build"
cd "$build"

files=(
  "$rtl/bdp_sync.sv"
  "$rtl/bdp_ring.sv"
  "$rtl/bdp_core_regs.sv"
  "$root/tests/unit/ring_tb.sv"
)
for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "missing $file" >&2; exit 1; }
done

case $simulator in
  verilator)
    verilator --binary --timing --assert -j 2 -Wno-fatal --top-module ring_tb \
      -Mdir obj_ring "${files[@]}" \
      > ring_verilator_build.log 2>&1 || { tail -40 ring_verilator_build.log; exit 1; }
    ./obj_ring/Vring_tb +verilator+seed+"$seed" | tee ring_verilator.log
    ;;
  poppy)
    poppy sim --top ring_tb --seed "$seed" "${files[@]}" | tee ring_poppy.log
    ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 1
    ;;
esac

grep -q '^ring_tb: 1 passed, 0 failed$' ring_"$simulator".log
