#!/usr/bin/env python3
# ============================================================================
# output_phase_bad.py : framer copy with words on the wrong clock phase
# ============================================================================
"""Usage: output_phase_bad.py FRAMER OUT

Writes a copy of the framer in which the words, and so the output registers,
advance at the core edges at which out_clk rises instead of falls.
"""

import sys

ORIGINAL = "assign word_edge = out_clk_div;"
PLANTED = "assign word_edge = !out_clk_div;"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    count = text.count(ORIGINAL)
    if count != 1:
        sys.exit("%s holds '%s' %d times, not once" % (source, ORIGINAL, count))
    open(target, "w").write(text.replace(ORIGINAL, PLANTED))
    print("%s: %s" % (target, PLANTED))


if __name__ == "__main__":
    main()
