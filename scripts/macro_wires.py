#!/usr/bin/env python3
# ============================================================================
# macro_wires.py : signal wires over the macros of a routed DEF
# ============================================================================
"""Usage: macro_wires.py --def DEF --lef LEF... --report FILE [--allow REGEX]

Lists every routed signal net with a wire over a macro and fails when one
is neither a clock net nor matched by REGEX.
"""

import argparse
import collections
import re
import sys

INSET_UM = 1.0


def cannot_run(message):
    print("CHECK-ERROR cannot run: %s" % message)
    sys.exit(2)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            cannot_run("%s: %s" % (path, error.strerror))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if kind and size and kind.group(1) == "BLOCK":
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        cannot_run("no block macro in the LEFs")
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--allow", default=None)
    options = parser.parse_args()

    sizes = macro_sizes(options.lef)
    try:
        text = open(options.def_file).read()
    except OSError as error:
        cannot_run("%s: %s" % (options.def_file, error.strerror))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units or "\nNETS " not in text or "END NETS" not in text:
        cannot_run("%s has no units or no NETS section" % options.def_file)
    dbu = float(units.group(1))

    # Boxes of the placed macros, turned where the orientation asks
    boxes = {}
    pattern = r"^\s*- (\S+) (\S+)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, text, re.M):
        if match.group(2) not in sizes:
            continue
        width, height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
        boxes[match.group(1).replace("\\", "")] = (x + INSET_UM, y + INSET_UM,
                                                    x + width - INSET_UM, y + height - INSET_UM)
    if not boxes:
        cannot_run("no macro of the LEFs is placed in %s" % options.def_file)

    nets = text[text.index("\nNETS "):text.index("END NETS")]
    allow = re.compile(options.allow) if options.allow else None
    over = collections.defaultdict(lambda: collections.defaultdict(float))
    clocks = set()
    segment = re.compile(r"(?:ROUTED|NEW) (\S+)(?: \d+)? \( (-?\d+) (-?\d+)(?: \S+)? \)"
                         r"(?: (?:\w+ )?\( (\S+) (\S+)(?: \S+)? \))?")
    for block in nets.split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        if "+ USE CLOCK" in block:
            clocks.add(name)
        for match in segment.finditer(block):
            x0, y0 = int(match.group(2)) / dbu, int(match.group(3)) / dbu
            x1 = x0 if match.group(4) in (None, "*") else int(match.group(4)) / dbu
            y1 = y0 if match.group(5) in (None, "*") else int(match.group(5)) / dbu
            low_x, high_x = min(x0, x1), max(x0, x1)
            low_y, high_y = min(y0, y1), max(y0, y1)
            for macro, (left, bottom, right, top) in boxes.items():
                if high_x < left or low_x > right or high_y < bottom or low_y > top:
                    continue
                length = (min(high_x, right) - max(low_x, left)) + (min(high_y, top) - max(low_y, bottom))
                over[name][macro] += max(length, 0.0)

    lines = []
    misses = 0
    per_macro = collections.Counter()
    for name in sorted(over):
        allowed = name in clocks or (allow is not None and allow.search(name))
        length = sum(over[name].values())
        for macro in over[name]:
            per_macro[macro] += 1
        if allowed:
            lines.append("ok   %s: %.1f um over %s (%s)" % (name, length, ", ".join(sorted(over[name])),
                                                        "clock" if name in clocks else "listed"))
        else:
            misses += 1
            lines.append("MISS %s: %.1f um over %s" % (name, length, ", ".join(sorted(over[name]))))
    summary = ["%-60s %5d nets" % (macro, count) for macro, count in sorted(per_macro.items())]
    total = sum(sum(value.values()) for value in over.values())
    verdict = ("macro wires: %d macros, %d nets over them (%.0f um), %d not allowed"
               % (len(boxes), len(over), total, misses))
    with open(options.report, "w") as stream:
        stream.write("\n".join(summary + [""] + lines + [verdict]) + "\n")
    print("\n".join(summary))
    print("\n".join(line for line in lines if line.startswith("MISS"))[:4000])
    print(verdict)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
