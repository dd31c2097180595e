#!/bin/sh
# ============================================================================
# gate_run.sh : beam gate, sequencer and pod unit test in both simulators
# ============================================================================
# Usage: tools/unit/gate_run.sh [RTL_DIR] [SEEDS]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
seeds=${2:-"1 2 3"}
build=$root/build/unit_b/gate
mkdir -p "$build"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
  $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
sources="$rtl/bdp_beam_gate.sv $rtl/bdp_ping_seq.sv $rtl/bdp_hist_pod.sv \
  $root/rtl/bdp_clock_gate.sv $root/rtl/bdp_sram_sp.sv $root/rtl/bdp_sram_tp.sv $root/tests/unit/gate_tb.sv"

# Verilator
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+FUNCTIONAL \
  --top-module gate_tb --Mdir "$build/verilator" -o gate_tb $kit $sources > "$build/verilator_build.log" 2>&1 \
  || { grep -m20 "%Error" "$build/verilator_build.log"; exit 1; }

status=0
for seed in $seeds; do
  if "$build/verilator/gate_tb" +seed=$seed +verilator+seed+$seed > "$build/verilator_$seed.log" 2>&1 \
     && grep -q "gate_tb PASSED" "$build/verilator_$seed.log"; then
    echo "verilator seed $seed: pass"
  else
    echo "verilator seed $seed: FAIL"; grep -m8 "FAIL\|rror" "$build/verilator_$seed.log" || true
    status=1
  fi
done

# Simulator
for seed in $seeds; do
  if (cd "$build" && poppy sim +define+FUNCTIONAL $kit $sources --top gate_tb --seed $seed +seed=$seed) \
       > "$build/sim_$seed.log" 2>&1 && grep -q "gate_tb PASSED" "$build/sim_$seed.log"; then
    echo "simulator seed $seed: pass"
  else
    echo "simulator seed $seed: FAIL"; grep -m8 "FAIL\|rror" "$build/sim_$seed.log" || true
    status=1
  fi
done

exit $status
