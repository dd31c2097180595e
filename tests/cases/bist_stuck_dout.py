#!/usr/bin/env python3
# ============================================================================
# bist_stuck_dout.py : netlist copy with one SRAM output bit stuck
# ============================================================================
"""Usage: bist_stuck_dout.py NETLIST OUT BANK BIT VALUE

Ties bit BIT of A_DOUT of history bank u_hist_BANK to VALUE (0 or 1) in a
copy of the netlist.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
DOUT = re.compile(r"\.A_DOUT\(\{(.*?)\}\)", re.S)
NET = re.compile(r"\\\S+\s|[^,\s]+")
MODULE_END = re.compile(r"^endmodule\b", re.M)


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    bank, bit, value = int(sys.argv[3]), int(sys.argv[4]), sys.argv[5]
    if value not in ("0", "1") or not 0 <= bit < 64:
        sys.exit(__doc__)
    text = open(source).read()

    wanted = re.compile(r"[./]u_hist_%d/u_macro$" % bank)
    found = [m for m in INSTANCE.finditer(text)
             if m.group(1) == "RM_IHPSG13_1P_512x64_c2_bm_bist" and wanted.search(m.group(2).strip())]
    if len(found) != 1:
        sys.exit("%d macros of u_hist_%d found, not one" % (len(found), bank))
    instance = found[0]
    name = instance.group(2).strip()

    # The bus is listed from bit 63 down
    pins = DOUT.search(text, instance.start(3), instance.end(3))
    if pins is None:
        sys.exit("%s has no A_DOUT bus" % name)
    nets = NET.findall(pins.group(1))
    if len(nets) != 64:
        sys.exit("%s lists %d A_DOUT nets, not 64" % (name, len(nets)))
    net = nets[63 - bit].strip()
    if net.startswith("\\"):
        net += " "

    # The macro pin is left on a net of its own and the old net gets the constant
    open_net = "bist_stuck_open"
    if re.search(r"\b%s\b" % open_net, text):
        sys.exit("%s already in %s" % (open_net, source))
    listed = pins.group(1)
    start, end = [m.span() for m in NET.finditer(listed)][63 - bit]
    listed = listed[:start] + open_net + listed[end:]
    body_start, body_end = pins.span(1)

    module_end = MODULE_END.search(text, instance.end())
    if module_end is None:
        sys.exit("no endmodule after %s" % name)
    result = (text[:instance.start()] + " wire %s;\n" % open_net +
              text[instance.start():body_start] + listed + text[body_end:module_end.start()] +
              " assign %s = 1'b%s;\n" % (net, value) + text[module_end.start():])
    open(target, "w").write(result)
    print("%s: A_DOUT[%d] (net %s) stuck at %s" % (name, bit, net.strip(), value))


if __name__ == "__main__":
    main()
