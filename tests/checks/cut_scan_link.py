#!/usr/bin/env python3
# ============================================================================
# cut_scan_link.py : netlist copy with one scan link tied low
# ============================================================================
"""Usage: cut_scan_link.py NETLIST OUT CHAIN DEPTH

Walks chain CHAIN back from its scan output mux by DEPTH flops and ties that
flop's scan input low in a copy of the netlist.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, target, chain, depth = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    text = open(source).read()

    pins = {}
    driver = {}
    spans = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).strip()
        connections = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        pins[name] = (master, connections)
        spans[name] = match.span(3)
        for output in ("Q", "X", "Y"):
            if output in connections:
                driver[connections[output]] = name

    mux = "\\u_core/g_scan_out[%d].u_scan_out_mux/u_cell" % chain
    if mux not in pins:
        sys.exit("no scan output mux %s" % mux)
    net = pins[mux][1]["A1"]

    # Lock-up latches, buffers and inverters pass through; only flops count
    flop = None
    steps = 0
    while steps < depth:
        name = driver.get(net)
        if name is None:
            sys.exit("chain %d ends at net %s after %d flops" % (chain, net, steps))
        master, connections = pins[name]
        if "SCD" in connections:
            flop = name
            steps += 1
            net = connections["SCD"]
        elif "GATE_N" in connections:
            net = connections["D"]
        elif re.match(r"sg13g2_(buf|inv|dly)", master):
            net = connections["A"]
        else:
            sys.exit("chain %d passes %s (%s)" % (chain, name, master))

    start, end = spans[flop]
    body = text[start:end]
    cut = re.sub(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SCD(1'b0)", body, count=1)
    if cut == body:
        sys.exit("scan input of %s not found" % flop)
    open(target, "w").write(text[:start] + cut + text[end:])
    print("chain %d: scan input of %s tied low, %d flops before the output" % (chain, flop, depth))


if __name__ == "__main__":
    main()
