#!/usr/bin/env python3
# ============================================================================
# macro_wires_bad.py : routed DEF with one signal wire across a bank
# ============================================================================
"""Usage: macro_wires_bad.py DEF OUT MACRO

Copies DEF with a Metal5 wire across the middle of MACRO added to the first
routed signal net, and prints that net's name.
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, macro = sys.argv[1:]
    text = open(source).read()
    place = re.search(r"^\s*- %s \S+\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)" % re.escape(macro), text, re.M)
    if place is None:
        sys.exit("%s is not placed in %s" % (macro, source))
    x, y = int(place.group(1)), int(place.group(2))

    start = text.index("\nNETS ")
    for match in re.finditer(r"\n    - (\S+)(.*?)\+ ROUTED ", text[start:], re.S):
        if "+ USE CLOCK" in match.group(2) or "+ USE SPECIAL" in match.group(2):
            continue
        net = match.group(1)
        at = start + match.end()
        wire = "Metal5 ( %d %d ) ( %d * )\n      NEW " % (x + 20000, y + 50000, x + 150000)
        open(target, "w").write(text[:at] + wire + text[at:])
        print(net.replace("\\", ""))
        return
    sys.exit("no routed signal net in %s" % source)


if __name__ == "__main__":
    main()
