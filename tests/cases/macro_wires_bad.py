#!/usr/bin/env python3
# ============================================================================
# macro_wires_bad.py : routed DEF with a read-data wire across a bank
# ============================================================================
"""Usage: macro_wires_bad.py DEF OUT MACRO

Copies DEF with a Metal5 wire over the middle of MACRO added to the routed
net of the macro's first A_DOUT pin, and prints that net's name."""

import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, macro = sys.argv[1:]
    text = open(source).read()

    place = None
    for match in re.finditer(r"^\s*- (\S+) \S+\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        if plain(match.group(1)) == macro:
            place = match
            break
    if place is None:
        sys.exit("%s is not placed in %s" % (macro, source))
    x, y = int(place.group(2)), int(place.group(3))

    start = text.index("\nNETS ")
    for match in re.finditer(r"\n    - (\S+)([^;]*?)\+ ROUTED ", text[start:]):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        if not any(plain(instance) == macro and re.match(r"A_DOUT\[", pin) for instance, pin in pins):
            continue
        at = start + match.end()
        wire = "Metal5 ( %d %d ) ( %d * )\n      NEW " % (x + 20000, y + 50000, x + 150000)
        open(target, "w").write(text[:at] + wire + text[at:])
        print(plain(match.group(1)))
        return
    sys.exit("no routed net on an A_DOUT pin of %s in %s" % (macro, source))


if __name__ == "__main__":
    main()
