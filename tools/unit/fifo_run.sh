#!/bin/sh
# ============================================================================
# fifo_run.sh : receive FIFO unit test in both simulators
# ============================================================================
# Usage: tools/unit/fifo_run.sh [RTL_DIR] [SEEDS]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
seeds=${2:-"1 2 3 4 5 6 7 8"}
build=$root/build/unit_b/fifo
mkdir -p "$build"

sources="$rtl/bdp_rx_fifo.sv $root/tests/unit/fifo_sync_model.sv $root/tests/unit/fifo_tb.sv"

# Verilator
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module fifo_tb --Mdir "$build/verilator" -o fifo_tb $sources > "$build/verilator_build.log" 2>&1 \
  || { tail -20 "$build/verilator_build.log"; exit 1; }

status=0
for seed in $seeds; do
  if "$build/verilator/fifo_tb" +seed=$seed +verilator+seed+$seed > "$build/verilator_$seed.log" 2>&1 \
     && grep -q "fifo_tb PASSED" "$build/verilator_$seed.log"; then
    echo "verilator seed $seed: pass ($(head -1 "$build/verilator_$seed.log"))"
  else
    echo "verilator seed $seed: FAIL"; grep -m5 "FAIL\|Error" "$build/verilator_$seed.log" || true
    status=1
  fi
done

# Simulator
for seed in $seeds; do
  if (cd "$build" && poppy sim $sources --top fifo_tb --seed $seed +seed=$seed) > "$build/sim_$seed.log" 2>&1 \
     && grep -q "fifo_tb PASSED" "$build/sim_$seed.log"; then
    echo "simulator seed $seed: pass"
  else
    echo "simulator seed $seed: FAIL"; grep -m5 "FAIL\|rror" "$build/sim_$seed.log" || true
    status=1
  fi
done

exit $status
