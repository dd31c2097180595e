#!/usr/bin/env python3
# ============================================================================
# pad_table.py : pad list of a routed DEF as a table
# ============================================================================
"""Usage: pad_table.py --def DEF --lef BONDPAD_LEF [--doc RST | --out FILE]

Writes the pad list of the routed chip, with bond pad centres, as a
reStructuredText table: into the marked block of RST, into FILE, or to the
standard output.
"""

import argparse
import re
import sys

BEGIN_MARK = ".. pad table begin: written by scripts/pad_table.py from the routed DEF\n"
END_MARK = ".. pad table end\n"
BOND_PREFIX = "IO_BOND_"
PADS_PER_SIDE = 24
SIDE_ORDER = ["North", "East", "South", "West"]


def cannot_run(message):
    print("pad_table: cannot run: %s" % message, file=sys.stderr)
    sys.exit(2)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        cannot_run("%s: %s" % (path, error.strerror))


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        cannot_run("the DEF has no %s section" % name)
    return match.group(1)


def bond_pad_size(lef_text):
    match = re.search(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef_text, re.S | re.M)
    if not match:
        cannot_run("the bond pad LEF has no macro size")
    return match.group(1), float(match.group(2)), float(match.group(3))


def pads(def_text, bond_master, bond_width, bond_height):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text, re.M)
    if not units or not die:
        cannot_run("the DEF has no units or die area")
    dbu = float(units.group(1))
    die_box = [int(value) / dbu for value in die.groups()]

    # Placed instances: bond pads and the pad cells behind them
    masters = {}
    bonds = {}
    placement = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for name, master, x, y, orient in placement.findall(section(def_text, "COMPONENTS")):
        masters[name] = master
        if master == bond_master:
            bonds[name] = (int(x) / dbu, int(y) / dbu, orient)

    # Net of each bond pad, from signal and supply nets alike
    nets = {}
    for part in ("NETS", "SPECIALNETS"):
        for statement in section(def_text, part).split(";"):
            head = re.match(r"\s*- (\S+)(.*?)(?:\+|$)", statement, re.S)
            if not head:
                continue
            for instance in re.findall(r"\( (\S+) \S+ \)", head.group(2)):
                if instance in bonds:
                    nets.setdefault(instance, set()).add(head.group(1))

    rows = []
    for bond, (x, y, orient) in bonds.items():
        turned = orient in ("E", "W", "FE", "FW")
        width, height = (bond_height, bond_width) if turned else (bond_width, bond_height)
        centre_x = x + width / 2.0
        centre_y = y + height / 2.0
        distances = {
            "West": centre_x - die_box[0],
            "East": die_box[2] - centre_x,
            "South": centre_y - die_box[1],
            "North": die_box[3] - centre_y,
        }
        side = min(distances, key=distances.get)
        instance = bond[len(BOND_PREFIX):] if bond.startswith(BOND_PREFIX) else bond
        if len(nets.get(bond, ())) != 1:
            cannot_run("bond pad %s is on %d nets" % (bond, len(nets.get(bond, ()))))
        if instance not in masters:
            cannot_run("bond pad %s has no pad cell %s" % (bond, instance))
        rows.append({
            "side": side,
            "signal": nets[bond].pop(),
            "instance": instance,
            "cell": masters[instance],
            "x": centre_x,
            "y": centre_y,
        })
    return rows


def order(rows):
    ordered = []
    for side in SIDE_ORDER:
        # North and south from west to east, east and west from north to south
        if side in ("North", "South"):
            members = sorted((row for row in rows if row["side"] == side), key=lambda row: row["x"])
        else:
            members = sorted((row for row in rows if row["side"] == side), key=lambda row: -row["y"])
        if len(members) != PADS_PER_SIDE:
            cannot_run("%s side has %d pads, not %d" % (side, len(members), PADS_PER_SIDE))
        for number, row in enumerate(members, 1):
            row["number"] = number
            ordered.append(row)
    return ordered


def table(rows):
    header = ["Side", "No.", "Signal", "Pad instance", "Pad cell", "X (um)", "Y (um)"]
    cells = [[row["side"], str(row["number"]), "``%s``" % row["signal"], "``%s``" % row["instance"],
              "``%s``" % row["cell"], "%.2f" % row["x"], "%.2f" % row["y"]] for row in rows]
    widths = [max(len(line[column]) for line in cells + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in cells:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    target = parser.add_mutually_exclusive_group()
    target.add_argument("--doc")
    target.add_argument("--out")
    options = parser.parse_args()

    bond_master, bond_width, bond_height = bond_pad_size(read(options.lef))
    rows = order(pads(read(options.def_file), bond_master, bond_width, bond_height))
    text = table(rows)

    if options.doc:
        document = read(options.doc)
        if document.count(BEGIN_MARK) != 1 or document.count(END_MARK) != 1:
            cannot_run("%s lacks the pad table marks" % options.doc)
        start = document.index(BEGIN_MARK) + len(BEGIN_MARK)
        end = document.index(END_MARK)
        with open(options.doc, "w") as stream:
            stream.write(document[:start] + "\n" + text + "\n" + document[end:])
    elif options.out:
        with open(options.out, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    print("pad_table: %d pads" % len(rows), file=sys.stderr)


if __name__ == "__main__":
    main()
