#!/usr/bin/env python3
# ============================================================================
# ir_bad.py : supply voltages with one pin drooping
# ============================================================================
"""Usage: ir_bad.py IR_DIR OUT_DIR NET MILLIVOLTS SUPPLY SCALE

Copies the pin voltages of every rail from IR_DIR to OUT_DIR, with the
first logic cell's pin on the power net NET set to a drop of MILLIVOLTS at
SCALE times the power, against a supply of SUPPLY volts, and prints its
name.
"""

import glob
import os
import shutil
import sys


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    source, target, net = sys.argv[1], sys.argv[2], sys.argv[3]
    millivolts, supply, scale = float(sys.argv[4]), float(sys.argv[5]), float(sys.argv[6])
    files = glob.glob(os.path.join(source, "*.voltage.csv"))
    if not files:
        sys.exit("no voltage files in %s" % source)
    os.makedirs(target, exist_ok=True)
    for path in files:
        shutil.copy(path, target)

    path = os.path.join(target, "%s.voltage.csv" % net)
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines[1:], start=1):
        fields = line.split(",")
        if not fields[0].startswith("FILL_"):
            fields[5] = "%.6f" % (supply - millivolts / 1000.0 / scale)
            lines[number] = ",".join(fields)
            print("%s/%s" % (fields[0], fields[1]))
            break
    else:
        sys.exit("no logic cell pin in %s" % path)
    open(path, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
