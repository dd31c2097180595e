#!/usr/bin/env python3
# ============================================================================
# macro_stripe_bad.py : routed DEF with one supply stripe cut over a bank
# ============================================================================
"""Usage: macro_stripe_bad.py DEF OUT MACRO gap|half|whole

Copies DEF with one Metal5 supply stripe over MACRO cut: a 20 um gap at its
middle, its east half removed, or the whole stripe removed. Prints the
stripe's position (y=...)."""

import re
import sys

GAP = 20000


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 5 or sys.argv[4] not in ("gap", "half", "whole"):
        sys.exit(__doc__)
    source, target, macro, mode = sys.argv[1:]
    text = open(source).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    place = None
    for match in re.finditer(r"^\s*- (\S+) \S+\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        if plain(match.group(1)) == macro:
            place = match
            break
    if place is None:
        sys.exit("%s is not placed in %s" % (macro, source))
    x, y = int(place.group(2)), int(place.group(3))

    # First stripe 80 to 100 um above the macro origin that reaches its west edge
    start = text.index("\nSPECIALNETS ")
    end = text.index("\nEND SPECIALNETS")
    stripe = re.compile(r"NEW Metal5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (\S+) \)(?=\n)")
    chosen = None
    for match in stripe.finditer(text, start, end):
        x0, y0, x1 = int(match.group(2)), int(match.group(3)), int(match.group(4))
        if match.group(5) in ("*", match.group(3)) and y + 80000 <= y0 <= y + 100000 and x0 <= x + 20000 < x1:
            chosen = match
            break
    if chosen is None:
        sys.exit("no Metal5 supply stripe over %s in %s" % (macro, source))

    width = chosen.group(1)
    x0, y0, x1 = int(chosen.group(2)), int(chosen.group(3)), int(chosen.group(4))
    middle = (x0 + x1) // 2
    if mode == "gap":
        cut = ("NEW Metal5 %s + SHAPE STRIPE ( %d %d ) ( %d %d )\n      NEW Metal5 %s + SHAPE STRIPE ( %d %d ) ( %d %d )"
               % (width, x0, y0, middle - GAP // 2, y0, width, middle + GAP // 2, y0, x1, y0))
        output = text[:chosen.start()] + cut + text[chosen.end():]
    elif mode == "half":
        cut = "NEW Metal5 %s + SHAPE STRIPE ( %d %d ) ( %d %d )" % (width, x0, y0, middle, y0)
        output = text[:chosen.start()] + cut + text[chosen.end():]
    else:
        output = text[:text.rindex("\n", 0, chosen.start())] + text[chosen.end():]
    open(target, "w").write(output)
    print("y=%.3f" % (y0 / dbu))


if __name__ == "__main__":
    main()
