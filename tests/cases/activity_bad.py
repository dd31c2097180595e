#!/usr/bin/env python3
# ============================================================================
# activity_bad.py : RTL copies with a clock gate or read left on
# ============================================================================
"""Usage: activity_bad.py --list
       activity_bad.py CASE RTL_LIST OUT_DIR

Writes into OUT_DIR a copy of the one RTL file that CASE changes, the RTL
list of RTL_LIST with that copy in place of its file (sources.f), and the
message that the activity checks must print for it (expected.txt).
"""

import os
import sys

# Case: file, line as written, line with the fault, message of the check
CASES = {
    "beam_gate": (
        "rtl/bdp_beam_gate.sv",
        "overrun_seen || stray_beat;",
        "!overrun_seen || stray_beat;",
        "clock gate of the beam gate passed a clock edge while it is idle"),
    "sequencer_gate": (
        "rtl/bdp_ping_seq.sv",
        "assign clock_enable = !rst_n || !ph_idle || ping_arm || bist_active || stray_beat;",
        "assign clock_enable = 1'b1;",
        "clock gate of the ping sequencer passed a clock edge while it is idle"),
    "framer_gate": (
        "rtl/bdp_framer.sv",
        "assign clock_enable = clock_on || !rst_n;",
        "assign clock_enable = 1'b1;",
        "clock gate of the output framer passed a clock edge while it is idle"),
    "tracker_gate": (
        "rtl/bdp_tracker.sv",
        "assign clock_enable = clock_on || !rst_n;",
        "assign clock_enable = 1'b1;",
        "clock gate of the window tracker passed a clock edge while it is idle"),
    "collar_gate": (
        "rtl/bdp_mbist.sv",
        ".enable  (bist_active),",
        ".enable  (1'b1),",
        "clock gate of the BIST collars passed a clock edge while it is idle"),
    "table_gate": (
        "rtl/bdp_core.sv",
        ".clk_en      (deta_en | det_b_en | bist_active),",
        ".clk_en      (1'b1),",
        "clock gate of the detection buffer passed a clock edge while it is idle"),
    "pod_gate": (
        "rtl/bdp_hist_pod.sv",
        "assign clock_enable      = bank_clock_enable || !rst_n;",
        "assign clock_enable      = 1'b1;",
        "clock gate of the pod [0-3] passed a clock edge while it is idle"),
    "bank_gate": (
        "rtl/bdp_hist_pod.sv",
        "assign bank_clock_enable = collecting || detecting || bist_active;",
        "assign bank_clock_enable = 1'b1;",
        "clock gate of the history bank [0-9]+ passed a clock edge while it is idle"),
    "lane_gate": (
        "rtl/bdp_lane.sv",
        "assign lane_enable = !rst_n || desc_valid || busy || beam_done || solve_start || solve_busy ||",
        "assign lane_enable = 1'b1 || desc_valid || busy || beam_done || solve_start || solve_busy ||",
        "clock gate of the lane [0-3] u_clock_gate passed a clock edge while it is idle"),
    "detection_enable": (
        "rtl/bdp_hist_pod.sv",
        "assign macro_men  = detecting ? 3'b111 : bank_en;",
        "assign macro_men  = detecting ? rd_en : bank_en;",
        "not clocked and enabled in detection"),
    "history_read": (
        "rtl/bdp_hist_pod.sv",
        ".ren       (macro_ren[1]),",
        ".ren       (1'b1),",
        "history bank 1 (A_REN 1 with A_MEN 0|read at row [0-9]+ out of lane 0)"),
    "history_turn": (
        "rtl/bdp_hist_pod.sv",
        "assign macro_ren  = detecting ? rd_en : 3'b000;",
        "assign macro_ren  = detecting ? (rd_en | 3'b010) : 3'b000;",
        "(banks of lane [01] read in one cycle|out of lane [01]'s turn)"),
    "history_gap": (
        "rtl/bdp_hist_pod.sv",
        "assign macro_ren  = detecting ? rd_en : 3'b000;",
        "assign macro_ren  = detecting ? (rd_en & 3'b011) : 3'b000;",
        "lane [01] stopped reading after [0-9]+ of 24 words"),
    "report_order": (
        "rtl/bdp_framer.sv",
        "detb_addr <= read_count[7:0];",
        "detb_addr <= read_count[7:0] ^ 8'd1;",
        "detection buffer read at entry [0-9]+ as read [0-9]+ of the report"),
    "report_read": (
        "rtl/bdp_core.sv",
        ".b_ren       (det_b_en),",
        ".b_ren       (1'b1),",
        "detection buffer B_REN 1 with B_MEN 0"),
}


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--list":
        print(" ".join(CASES))
        return
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        sys.exit(__doc__)
    case, rtl_list, folder = sys.argv[1:]
    path, good, bad, message = CASES[case]

    # The first match only: history_read leaves bank 1 of pod 0 reading
    text = open(path).read()
    if good not in text:
        sys.exit("%s: '%s' not found in %s" % (case, good, path))
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    open(copy, "w").write(text.replace(good, bad, 1))

    sources = open(rtl_list).read().split()
    if path not in sources:
        sys.exit("%s: %s is not in %s" % (case, path, rtl_list))
    with open(os.path.join(folder, "sources.f"), "w") as listing:
        for source in sources:
            listing.write(os.path.abspath(copy if source == path else source) + "\n")
    with open(os.path.join(folder, "expected.txt"), "w") as expected:
        expected.write(message + "\n")
    print("%s: %s changed in %s" % (case, path, copy))


if __name__ == "__main__":
    main()
