#!/usr/bin/env python3
# ============================================================================
# power_groups.py : sign-off power split by cell group
# ============================================================================

import argparse
import csv
import json
import math
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.05

# Group, instance name, master and whether only cells that the layout added
# count. The first match decides.
CLOCK_CELLS = r"(^|/)(u_rx_clk_mux|u_ring_clk_mux|u_out_clk_buf)/u_cell$"
REPAIR_NAMES = r"^(rebuffer|load_slew|fanout|split|max_cap|max_length|wire|remap)"
PAD_MASTERS = r"^(sg13g2_IOPad|sg13g2_Corner$|sg13g2_Filler|bondpad_)"
GROUPS = [
    ("macros",         r"",                               r"^RM_IHPSG13_",                         False),
    ("pads",           r"",                               PAD_MASTERS,                             False),
    ("clock network",  r"^(clkbuf|clkload|clock_trunk)",  r"",                                     False),
    ("clock network",  r"",                               r"^sg13g2_s?lgcp",                       False),
    ("clock network",  CLOCK_CELLS,                       r"",                                     False),
    ("registers",      r"",                               r"^sg13g2_(dfrbp|sdfrbp|sdfbbp|dll|dlh)", False),
    ("repair buffers", REPAIR_NAMES,                      r"",                                     True),
    ("hold buffers",   r"^hold",                          r"",                                     False),
    ("trees",          r"^tree_",                         r"",                                     False),
    ("ties",           r"",                               r"^sg13g2_tie(hi|lo)$",                  False),
    ("antenna diodes", r"",                               r"^sg13g2_antenna",                      False),
    ("fill",           r"",                               r"^sg13g2_(fill|decap)",                 False),
    ("ECO cells",      r"^eco",                           r"",                                     False),
]
ORDER = ["macros", "pads", "clock network", "registers", "repair buffers", "hold buffers",
         "trees", "ties", "antenna diodes", "fill", "ECO cells", "logic"]

# Sign-off figure, groups it is compared with, checked against TOLERANCE_MW
FIGURES = [
    ("power_mw",               ORDER,             True),
    ("macro_power_mw",         ["macros"],        True),
    ("pad_power_mw",           ["pads"],          False),
    ("clock_power_mw",         ["clock network"], False),
    ("sequential_power_mw",    ["registers"],     False),
    ("combinational_power_mw", ORDER[4:],         False),
]
PARTS = ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]


class CannotRun(Exception):
    pass


def fixed(value, places):
    return f"{round(value, places) + 0.0:.{places}f}"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_instances(path):
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise CannotRun(f"{path} is empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise CannotRun(f"{path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise CannotRun(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                internal, switching, leakage, total = (float(fields[i]) for i in index[2:])
            except ValueError:
                raise CannotRun(f"{path}:{number}: a power column of {name} is not a number")
            if not all(map(math.isfinite, (internal, switching, leakage, total))):
                raise CannotRun(f"{path}:{number}: a power column of {name} is not finite")
            # The total must be the sum of its parts, to catch a shifted or edited column
            if abs(total - internal - switching - leakage) > 1e-12 + 1e-6 * abs(total):
                raise CannotRun(f"{path}:{number}: total of {name} is not internal + switching + leakage")
            if not name or not cell:
                raise CannotRun(f"{path}:{number}: empty instance or cell name")
            if name in rows:
                raise CannotRun(f"{path}:{number}: {name} appears twice")
            rows[name] = (cell, internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
    if not rows:
        raise CannotRun(f"{path} holds no instances")
    return rows


def read_figures(path):
    with open(path) as stream:
        try:
            report = json.load(stream)
        except ValueError as error:
            raise CannotRun(f"{path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise CannotRun(f"{path} has no figures section")
    wanted = [entry[0] for entry in FIGURES] + PARTS
    values = {}
    for key in wanted:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise CannotRun(f"{path} has no figure {key}")
        values[key] = float(value)
    return values


def read_components(path):
    components = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    inside = False
    declared = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    if not inside:
        raise CannotRun(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        raise CannotRun(f"{path} declares {declared} components and lists {len(components)}")
    return components


def read_netlist(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) != "module":
                names.add(match.group(2).lstrip("\\"))
    if not names:
        raise CannotRun(f"{path} holds no cell instances")
    return names


def parse_macro_power(entries):
    power = {}
    for entry in entries:
        cell, _, value = entry.partition("=")
        try:
            power[cell] = float(value)
        except ValueError:
            raise CannotRun(f"--macro-mw {entry} is not CELL=MW")
        if not cell or not math.isfinite(power[cell]):
            raise CannotRun(f"--macro-mw {entry} is not CELL=MW")
    return power


# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------

def group_of(name, master, synthesized):
    for group, name_pattern, master_pattern, added_only in GROUPS:
        if name_pattern and not re.search(name_pattern, name):
            continue
        if master_pattern and not re.search(master_pattern, master):
            continue
        if added_only and name in synthesized:
            continue
        return group
    return "logic"


def split(rows, components, synthesized, macro_power):
    only_file = [name for name in rows if name not in components]
    only_layout = [name for name in components if name not in rows]
    if only_file or only_layout:
        example = (only_file + only_layout)[0]
        raise CannotRun(f"{len(only_file)} instances only in the power file and {len(only_layout)} "
                        f"only in the DEF (e.g. {example})")
    masters = [name for name, row in rows.items() if components[name] != row[0]]
    if masters:
        raise CannotRun(f"{len(masters)} instances have another master in the DEF (e.g. {masters[0]})")

    totals = {group: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for group in ORDER}
    counted = {cell: 0 for cell in macro_power}
    for name, (cell, internal, switching, leakage, total) in rows.items():
        group = group_of(name, cell, synthesized)
        added = macro_power.get(cell, 0.0) if group == "macros" else 0.0
        if cell in counted and group == "macros":
            counted[cell] += 1
        entry = totals[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += added
        entry[5] += total + added
    for cell, count in counted.items():
        if count == 0:
            raise CannotRun(f"--macro-mw names {cell}, which has no instance")
    return totals, counted


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def report(args, totals, counted, macro_power, figures):
    power = figures["power_mw"]
    lines = [f"Power by group, written by scripts/power_groups.py",
             f"instances  {args.instances}",
             f"report     {args.report}",
             f"DEF        {args.def_file}",
             f"netlist    {args.netlist}",
             ""]
    for cell, count in counted.items():
        lines.append(f"unread-cycle power {macro_power[cell]:.3f} mW on each of {count} {cell}")
    lines.append("")

    lines.append(f"{'group':<16} {'instances':>9} {'internal':>10} {'switching':>10} {'leakage':>9} "
                 f"{'added':>9} {'total':>10} {'share':>7}")
    lines.append(f"{'':<16} {'':>9} {'mW':>10} {'mW':>10} {'mW':>9} {'mW':>9} {'mW':>10} {'%':>7}")
    for group in ORDER:
        count, internal, switching, leakage, added, total = totals[group]
        lines.append(f"{group:<16} {count:>9,} {fixed(internal, 3):>10} {fixed(switching, 3):>10} "
                     f"{fixed(leakage, 4):>9} {fixed(added, 3):>9} {fixed(total, 3):>10} "
                     f"{fixed(100 * total / power, 2):>7}")
    sums = [sum(totals[group][column] for group in ORDER) for column in range(6)]
    lines.append(f"{'all':<16} {sums[0]:>9,} {sums[1]:>10.3f} {sums[2]:>10.3f} {sums[3]:>9.4f} "
                 f"{sums[4]:>9.3f} {sums[5]:>10.3f} {100 * sums[5] / power:>7.2f}")
    lines.append("")

    failures = []
    lines.append(f"{'sign-off figure':<24} {'report mW':>10} {'groups mW':>10} {'diff mW':>9}  groups")
    for key, groups, checked in FIGURES:
        grouped = sum(totals[group][5] for group in groups)
        difference = grouped - figures[key]
        names = "all" if groups is ORDER else ", ".join(groups)
        mark = ""
        if checked:
            mark = "  (checked)"
            if abs(difference) > TOLERANCE_MW:
                failures.append(f"{key} {figures[key]:.3f} mW, groups {grouped:.3f} mW")
        lines.append(f"{key:<24} {figures[key]:>10.3f} {grouped:>10.3f} {fixed(difference, 3):>9}  {names}{mark}")
    for column, key in enumerate(PARTS, start=1):
        grouped = sums[column]
        lines.append(f"{key:<24} {figures[key]:>10.3f} {grouped:>10.3f} {fixed(grouped - figures[key], 3):>9}  "
                     f"all, without the added power")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW")
    args = parser.parse_args()

    try:
        macro_power = parse_macro_power(args.macro_mw)
        rows = read_instances(args.instances)
        figures = read_figures(args.report)
        components = read_components(args.def_file)
        synthesized = read_netlist(args.netlist)
        totals, counted = split(rows, components, synthesized, macro_power)
        lines, failures = report(args, totals, counted, macro_power, figures)
    except (OSError, UnicodeDecodeError, CannotRun) as error:
        print(f"power_groups: cannot run: {error}")
        return 2

    print("\n".join(lines))
    if failures:
        print(f"power_groups: cannot run: groups do not reconcile within {TOLERANCE_MW} mW: "
              + "; ".join(failures))
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
