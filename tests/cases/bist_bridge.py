#!/usr/bin/env python3
# ============================================================================
# bist_bridge.py : netlist copy with two SRAM output bits bridged
# ============================================================================
"""Usage: bist_bridge.py NETLIST OUT BANK BIT KIND

Bridges bits BIT and BIT+1 of A_DOUT of history bank u_hist_BANK in a copy
of the netlist, so that both read as the AND or the OR (KIND) of the two.
"""

import re
import sys

from bist_stuck_dout import DOUT, INSTANCE, MODULE_END, NET

OPERATORS = {"and": "&", "or": "|"}


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    bank, bit, kind = int(sys.argv[3]), int(sys.argv[4]), sys.argv[5]
    if kind not in OPERATORS or not 0 <= bit < 63:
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
    listed = pins.group(1)
    spans = [m.span() for m in NET.finditer(listed)]
    if len(spans) != 64:
        sys.exit("%s lists %d A_DOUT nets, not 64" % (name, len(spans)))
    bits = (bit, bit + 1)
    nets = []
    for index in bits:
        start, end = spans[63 - index]
        net = listed[start:end].strip()
        if net.startswith("\\"):
            net += " "
        elif re.fullmatch(r"1'b[01]", net):
            sys.exit("%s A_DOUT[%d] is tied to %s, not a net" % (name, index, net))
        nets.append(net)
    if nets[0].strip() == nets[1].strip():
        sys.exit("%s A_DOUT[%d] and [%d] share net %s" % (name, bit, bit + 1, nets[0].strip()))

    # The macro pins move to nets of their own, and the old nets both get the
    # AND or OR of the two
    open_nets = ["bist_bridge_open_%d" % index for index in bits]
    for open_net in open_nets:
        if re.search(r"\b%s\b" % open_net, text):
            sys.exit("%s already in %s" % (open_net, source))
    # Bit 10 lies after bit 11 in the list, so it is replaced first
    for index, open_net in sorted(zip(bits, open_nets)):
        start, end = spans[63 - index]
        listed = listed[:start] + open_net + listed[end:]
    body_start, body_end = pins.span(1)

    module_end = MODULE_END.search(text, instance.end())
    if module_end is None:
        sys.exit("no endmodule after %s" % name)
    bridged = (" %s " % OPERATORS[kind]).join(open_nets)
    declarations = "".join(" wire %s;\n" % open_net for open_net in open_nets)
    assignments = "".join(" assign %s = %s;\n" % (net, bridged) for net in nets)
    result = (text[:instance.start()] + declarations +
              text[instance.start():body_start] + listed + text[body_end:module_end.start()] +
              assignments + text[module_end.start():])
    open(target, "w").write(result)
    print("%s: A_DOUT[%d] and [%d] (nets %s, %s) bridged as %s"
          % (name, bit, bit + 1, nets[0].strip(), nets[1].strip(), kind.upper()))


if __name__ == "__main__":
    main()
