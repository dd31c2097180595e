#!/bin/sh
# ============================================================================
# gate_lint.sh : lint of the FIFO, gate, sequencer and pod
# ============================================================================
# Kit cells and macros are replaced by port-only stubs written to the build
# folder. Mixed reset styles are the project rule, so SYNCASYNCNET is waived.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_b/lint
mkdir -p "$build"

cat > "$build/stubs.sv" <<'STUB'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  assign GCLK = CLK & (GATE | SCE);
endmodule
module sg13g2_mux2_2 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule
module RM_IHPSG13_1P_512x64_c2_bm_bist (input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR,
  input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR, input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM);
  assign A_DOUT = {64{^{A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_CLK, A_BIST_EN, A_BIST_MEN,
                        A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM}}};
endmodule
STUB

rtl=$root/rtl
files="$rtl/bdp_rx_fifo.sv $rtl/bdp_beam_gate.sv $rtl/bdp_ping_seq.sv $rtl/bdp_hist_pod.sv \
  $rtl/bdp_sync.sv $rtl/bdp_clock_gate.sv $rtl/bdp_sram_sp.sv $build/stubs.sv"
flags="--lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET"

status=0
for run in "bdp_rx_fifo" "bdp_beam_gate" "bdp_beam_gate -GNUM_LANES=2" "bdp_ping_seq" "bdp_ping_seq -GNUM_LANES=2" \
           "bdp_hist_pod -GPOD=0" "bdp_hist_pod -GPOD=3"; do
  set -- $run
  top=$1
  shift
  if verilator $flags "$@" --top-module $top $files > "$build/lint.log" 2>&1; then
    echo "lint $run: clean"
  else
    echo "lint $run: FAIL"; grep "%" "$build/lint.log" | head -10
    status=1
  fi
done
exit $status
