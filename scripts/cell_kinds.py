#!/usr/bin/env python3
# ============================================================================
# cell_kinds.py : cells the layout adds to the synthesized netlist
# ============================================================================
"""Usage: cell_kinds.py --netlist V --def DEF

Counts the standard cells of the synthesized netlist and of the routed DEF
(fill cells left out) and sorts the cells that the layout added by kind, by
their instance and cell names. Exits 2 when an input can't be read."""

import argparse
import re
import sys

# Kind, instance name pattern, cell name pattern; the first match decides
KINDS = [
    ("clock tree",            r"^(clkbuf_|clkload|clk_trunk|trunk_)", r""),
    ("reset and scan trees",  r"^tree_", r""),
    ("hold buffers",          r"^hold", r""),
    ("repair buffers",        r"^(rebuffer|load_slew|fanout|split|wire|max_cap|max_length|remap|buffer|net)", r""),
    ("antenna diodes",        r"", r"^sg13g2_antenna"),
    ("lock-up latches",       r"^scan_lockup_(?!tie)", r""),
    ("lock-up latch ties",    r"^scan_lockup_tie", r""),
    ("ties",                  r"", r"^sg13g2_tie(hi|lo)$"),
]


def synthesized(path):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and not match.group(1).startswith("sg13g2_IOPad"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def placed(path):
    cells = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(sg13g2_\w+)")
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if not match:
                    continue
                name, master = match.groups()
                if master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")) or name.startswith("FILL_"):
                    continue
                if master.startswith("sg13g2_fill"):
                    continue
                cells[name.replace("\\", "")] = master
    if not inside:
        raise ValueError(f"no COMPONENTS section in {path}")
    return cells


def kind_of(name, master):
    for kind, name_pattern, master_pattern in KINDS:
        if name_pattern and not re.search(name_pattern, name):
            continue
        if master_pattern and not re.search(master_pattern, master):
            continue
        return kind
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    try:
        before = synthesized(args.netlist)
        after = placed(args.def_file)
    except (OSError, ValueError) as error:
        print(f"cell_kinds: cannot run: {error}")
        return 2
    if not before or not after:
        print("cell_kinds: cannot run: no standard cells read")
        return 2

    added = {}
    for name, master in after.items():
        if name not in before:
            kind = kind_of(name, master)
            added[kind] = added.get(kind, 0) + 1
    removed = sum(1 for name in before if name not in after)

    print(f"{'synthesized standard cells':<28} {len(before):>8,}")
    print(f"{'standard cells of the layout':<28} {len(after):>8,}")
    print(f"{'difference':<28} {len(after) - len(before):>8,}")
    print()
    print(f"{'added, by kind':<28} {'cells':>8}")
    for kind in [entry[0] for entry in KINDS] + ["other"]:
        if kind in added:
            print(f"{kind:<28} {added[kind]:>8,}")
    print(f"{'removed from synthesis':<28} {-removed:>8,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
