#!/usr/bin/env python3
# ==============================================================================
# read_budget.py : macro read budgets from expanded path reports
# ==============================================================================
"""Usage: read_budget.py FOLDER

Reads each MACRO_KIND.rpt of report_budgets.tcl and prints, for the worst
read of each macro into its functional capture and into the BIST collar,
the macro's clock pin, its clock-to-output, the wire and logic after it,
the capture clock (less the reconvergence credit), their skew, the setup
time, the part of the budget used (skew, wire and setup) and the slack.
Exits 2 on a report that it cannot read."""

import glob
import os
import re
import sys


def cannot_run(message):
    print("CHECK-ERROR cannot run: %s" % message)
    sys.exit(2)


def read_report(path):
    text = open(path).read()
    values = {}
    state = "launch"
    for line in text.splitlines():
        if "data arrival time" in line:
            values.setdefault("arrival", float(line.split()[0]))
            state = "capture"
            continue
        match = re.match(r"\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)", line)
        if not match:
            continue
        delay, time, what = float(match.group(1)), float(match.group(2)), match.group(3)
        if state == "launch":
            if re.search(r"/[AB]_CLK \(RM_", what):
                values["clock_pin"] = time
            if re.search(r"/[AB]_DOUT\[\d+\] \(RM_", what):
                values["output"] = time
        else:
            if re.search(r"clock core_clk \(rise edge\)", what):
                values["period"] = time
            if re.search(r"/CLK \(sg13g2", what):
                values["capture"] = time
            if "clock reconvergence pessimism" in what:
                values["credit"] = delay
            if "library setup time" in what:
                values["setup"] = -delay
    slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text)
    missing = [key for key in ("clock_pin", "output", "arrival", "period", "capture", "credit", "setup")
               if key not in values]
    if missing or not slack:
        cannot_run("%s: no %s" % (path, ", ".join(missing) or "slack"))
    values["slack"] = float(slack.group(1))
    return values


def main():
    if len(sys.argv) != 2:
        cannot_run(__doc__)
    reports = sorted(glob.glob(os.path.join(sys.argv[1], "*.rpt")))
    if not reports:
        cannot_run("no report in %s" % sys.argv[1])
    print("%-32s %-10s %8s %8s %8s %9s %8s %8s %8s %8s"
          % ("macro", "capture", "clk pin", "clk-out", "wire", "capt clk", "skew", "setup", "used", "slack"))
    for path in reports:
        name = os.path.basename(path)[:-4]
        macro, _, kind = name.rpartition("_")
        macro = macro.replace("u_core_", "").replace("_g_banks_u_", "/").replace("_u_macro", "")
        values = read_report(path)
        capture = values["capture"] - values["period"] + values["credit"]
        skew = values["clock_pin"] - capture
        wire = values["arrival"] - values["output"]
        print("%-32s %-10s %8.3f %8.3f %8.3f %9.3f %8.3f %8.3f %8.3f %8.3f"
              % (macro, kind, values["clock_pin"], values["output"] - values["clock_pin"], wire,
                 capture, skew, values["setup"], skew + wire + values["setup"], values["slack"]))


if __name__ == "__main__":
    main()
