#!/usr/bin/env python3
# ============================================================================
# via_stacks.py : cut columns of the rail via stacks in a DEF
# ============================================================================
"""Usage: via_stacks.py --def IN --out OUT --lef TECH_LEF --columns N|max
                     [--bottom Metal1] [--top TopMetal1]

Exits 2 when IN holds no rail via stack, and 1 when a file cannot be read."""

import argparse
import re
import sys

# Generated via names of the grid generator: layers, crossing size, rows,
# columns and cut pitch, as in via1_2_6000_440_1_2_410_410
VIA_NAME = re.compile(r"^via(\d+)_(\d+)_(\d+)_(\d+)_(\d+)_(\d+)_(\d+)_(\d+)$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message, status=1):
    print("via_stacks: %s" % message)
    sys.exit(status)


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("%s: %s" % (path, error.strerror))
    routing = []
    enclosure = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind:
            continue
        if kind.group(1) == "ROUTING":
            routing.append(name)
        elif kind.group(1) == "CUT":
            for side in ("BELOW", "ABOVE"):
                found = re.search(r"\bENCLOSURE\s+%s\s+([\d.]+)\s+([\d.]+)" % side, body)
                if found:
                    enclosure[(name, side)] = max(float(found.group(1)), float(found.group(2)))
    if not routing:
        fail("%s holds no routing layer" % path)
    return routing, enclosure


# ----------------------------------------------------------------------------
# Via definitions
# ----------------------------------------------------------------------------

def parse_via(statement):
    tokens = statement.replace(";", " ").split()
    via = {"name": tokens[1]}
    fields = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2}
    index = 2
    while index < len(tokens):
        if tokens[index] == "+":
            key = tokens[index + 1]
            if key not in fields:
                return None
            via[key] = tokens[index + 2:index + 2 + fields[key]]
            index += 2 + fields[key]
        else:
            return None
    if set(fields) - set(via):
        return None
    return via


def line_of_cuts(via):
    """Direction, crossing length and cut pitch of a via with one line of cuts."""
    named = VIA_NAME.match(via["name"])
    if not named:
        return None
    width, height = int(named.group(3)), int(named.group(4))
    rows, columns = int(via["ROWCOL"][0]), int(via["ROWCOL"][1])
    if (rows, columns) != (int(named.group(5)), int(named.group(6))):
        return None
    if rows == 1 and width > height:
        return "x", width, columns
    if columns == 1 and height > width:
        return "y", height, rows
    return None


def widen(via, count, units, enclosure_rule):
    """The same via with COUNT cuts in its line, or COUNT clipped to what fits."""
    axis, length, old_count = line_of_cuts(via)
    along = 0 if axis == "x" else 1
    cut = int(via["CUTSIZE"][along])
    space = int(via["CUTSPACING"][along])
    bottom, cut_layer, top = via["LAYERS"]

    def array(number):
        return number * cut + (number - 1) * space

    # A metal that spans the whole crossing keeps doing so, down to the cut
    # layer's LEF enclosure; one that only encloses the cuts keeps its margin
    enclosures = [int(value) for value in via["ENCLOSURE"]]
    slots = (along, 2 + along)
    spans = [abs(2 * enclosures[slot] + array(old_count) - length) <= 1 for slot in slots]
    needed = 0
    for slot, side, span in zip(slots, ("BELOW", "ABOVE"), spans):
        if span:
            if (cut_layer, side) not in enclosure_rule:
                fail("%s has no ENCLOSURE %s in the LEF" % (cut_layer, side))
            needed = max(needed, int(round(enclosure_rule[(cut_layer, side)] * units)))
        else:
            needed = max(needed, enclosures[slot])
    fits = (length - 2 * needed + space) // (cut + space)
    number = fits if count is None else min(count, fits)

    for slot, span in zip(slots, spans):
        if span:
            enclosures[slot] = (length - array(number)) // 2
    rowcol = [1, number] if axis == "x" else [number, 1]
    named = VIA_NAME.match(via["name"])
    name = "via%s_%s_%s_%s_%d_%d_%s_%s" % (named.group(1), named.group(2), named.group(3),
                                           named.group(4), rowcol[0], rowcol[1],
                                           named.group(7), named.group(8))
    widened = dict(via, name=name, ENCLOSURE=[str(value) for value in enclosures],
                   ROWCOL=[str(value) for value in rowcol])
    return widened, old_count, number


def format_via(via):
    return ("    - %s + VIARULE %s + CUTSIZE %s  + LAYERS %s  + CUTSPACING %s  + ENCLOSURE %s  + ROWCOL %s  ;\n"
            % (via["name"], via["VIARULE"][0], " ".join(via["CUTSIZE"]), " ".join(via["LAYERS"]),
               " ".join(via["CUTSPACING"]), " ".join(via["ENCLOSURE"]), " ".join(via["ROWCOL"])))


# ----------------------------------------------------------------------------
# Supply wiring
# ----------------------------------------------------------------------------

def via_placements(lines, start, end, candidates):
    """(net, x, y) of every candidate via, with its line and token index."""
    placements = []
    net = None
    routed = False
    last = None
    for number in range(start, end):
        line = lines[number]
        stripped = line.lstrip()
        if stripped.startswith("- "):
            net = stripped.split()[1]
            routed = False
            last = None
        tokens = re.split(r"(\s+)", line)
        position = 0
        for index, token in enumerate(tokens):
            if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                routed = True
            elif token == "(" and routed:
                point = POINT.match(line, position)
                try:
                    x = last[0] if point.group(1) == "*" else int(point.group(1))
                    y = last[1] if point.group(2) == "*" else int(point.group(2))
                except (AttributeError, TypeError, ValueError):
                    fail("line %d is not a routing point: %s" % (number + 1, line.strip()))
                last = (x, y)
            elif token.rstrip(";") in candidates:
                if last is None:
                    fail("line %d: via %s without a point" % (number + 1, token))
                placements.append((net, last, token.rstrip(";"), number, index))
            position += len(token)
        if stripped.rstrip().endswith(";"):
            net = None
    return placements


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--columns", required=True)
    parser.add_argument("--bottom", default="Metal1")
    parser.add_argument("--top", default="TopMetal1")
    options = parser.parse_args()

    if options.columns == "max":
        count = None
    elif options.columns.isdigit() and int(options.columns) > 0:
        count = int(options.columns)
    else:
        fail("--columns is a positive number or max, not %s" % options.columns)

    routing, enclosure_rule = read_lef(options.lef)
    if options.bottom not in routing or options.top not in routing:
        fail("%s or %s is not a routing layer of %s" % (options.bottom, options.top, options.lef))
    chain = routing[routing.index(options.bottom):routing.index(options.top) + 1]
    if len(chain) < 2:
        fail("%s is not below %s" % (options.bottom, options.top))
    steps = set(zip(chain, chain[1:]))

    try:
        lines = open(options.def_file).readlines()
    except OSError as error:
        fail("%s: %s" % (options.def_file, error.strerror))

    # Sections
    units = None
    sections = {}
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] in ("VIAS", "SPECIALNETS"):
            sections[words[0]] = [number, None]
        elif words[0] == "END" and len(words) > 1 and words[1] in sections:
            sections[words[1]][1] = number
    if units is None:
        fail("%s has no UNITS line" % options.def_file)
    if "SPECIALNETS" not in sections or sections["SPECIALNETS"][1] is None:
        fail("%s has no SPECIALNETS section" % options.def_file)

    # Candidate vias: one line of cuts between two neighbours of the chain
    vias = {}
    if "VIAS" in sections:
        start, end = sections["VIAS"]
        statement = ""
        for line in lines[start + 1:end]:
            statement += line
            if ";" in line:
                via = parse_via(statement)
                statement = ""
                if via and (via["LAYERS"][0], via["LAYERS"][2]) in steps and line_of_cuts(via):
                    vias[via["name"]] = via

    # Stacks: every step of the chain at one point of one net
    start, end = sections["SPECIALNETS"]
    placements = via_placements(lines, start + 1, end, vias)
    levels = {}
    for net, point, name, _, _ in placements:
        levels.setdefault((net, point), set()).add(vias[name]["LAYERS"][0])
    stacks = {key for key, bottoms in levels.items() if bottoms >= set(chain[:-1])}
    if not stacks:
        print("via_stacks: no %s to %s via stack in %s" % (options.bottom, options.top, options.def_file))
        sys.exit(2)

    # Widened definitions
    replaced = {}
    for name in sorted({name for net, point, name, _, _ in placements if (net, point) in stacks}):
        replaced[name] = widen(vias[name], count, units, enclosure_rule)

    changed = {}
    for net, point, name, number, index in placements:
        if (net, point) not in stacks or replaced[name][0]["name"] == name:
            continue
        tokens = re.split(r"(\s+)", lines[number])
        tokens[index] = tokens[index].replace(name, replaced[name][0]["name"])
        lines[number] = "".join(tokens)
        changed[name] = changed.get(name, 0) + 1

    new_names = {via["name"] for via, _, _ in replaced.values()} - set(vias)
    if new_names:
        if "VIAS" not in sections:
            fail("%s has no VIAS section to add to" % options.def_file)
        start, end = sections["VIAS"]
        total = int(lines[start].split()[1]) + len(new_names)
        lines[start] = "VIAS %d ;\n" % total
        added = [format_via(via) for via, _, _ in replaced.values() if via["name"] in new_names]
        lines[end:end] = sorted(added)

    with open(options.out, "w") as stream:
        stream.writelines(lines)

    # Report
    print("%d stacks from %s to %s in %s" % (len(stacks), options.bottom, options.top, options.def_file))
    print("%-36s %-36s %8s %10s" % ("Via", "Now", "Placed", "Cuts"))
    placed_total = cuts_before = cuts_after = 0
    for name, (via, old, new) in sorted(replaced.items()):
        placed = changed.get(name, 0)
        placed_total += placed
        cuts_before += placed * old
        cuts_after += placed * new
        print("%-36s %-36s %8d %4d -> %d" % (name, via["name"], placed, old, new))
    print("changed %d vias, cuts %d -> %d (%+d)" % (placed_total, cuts_before, cuts_after, cuts_after - cuts_before))


if __name__ == "__main__":
    main()
