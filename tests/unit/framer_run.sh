#!/usr/bin/env bash
# ============================================================================
# framer_run.sh : lint, build and run the framer testbench
# ============================================================================
#
# Usage: tests/unit/framer_run.sh [seed] [--faults]
# With --faults every injected fault of the testbench must make it fail.

set -euo pipefail

unit=framer
top=bdp_framer
seed=${1:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_d/$unit
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

test -f "$kit/sg13g2_stdcell.v"
mkdir -p "$build"
cd "$root"

# Lint against a behavioural gate cell
cat > "$build/cell_stub.sv" <<'STUB'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  assign GCLK = CLK & (GATE | SCE);
endmodule
STUB
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  rtl/$top.sv rtl/bdp_clock_gate.sv "$build/cell_stub.sv" --top-module $top

# Build with the kit cell models
verilator --binary --timing --assert -Wno-fatal -Wno-SPECIFYIGN -Wno-INITIALDLY \
  --timescale 1ns/1ps -j 2 -Mdir "$build/obj" -o ${unit}_sim \
  -F tests/unit/${unit}_files.f --top-module ${unit}_tb > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

"$build/obj/${unit}_sim" +seed=$seed | tee "$build/run.log"
grep -q "^PASS ${unit}_tb" "$build/run.log"

if [[ "${2:-}" == "--faults" ]]; then
  for fault in 1 2 3; do
    if "$build/obj/${unit}_sim" +seed=$seed +fault=$fault > "$build/fault$fault.log" 2>&1; then
      echo "fault $fault was not detected"
      exit 1
    fi
    grep -m 1 "ERROR" "$build/fault$fault.log" | sed "s/^/fault $fault: /"
  done
fi
