#!/usr/bin/env python3
# ============================================================================
# macro_wires.py : signal nets and supply stripes over the macros
# ============================================================================
"""Usage: macro_wires.py --def DEF --lef LEF... --report FILE
                      --strap WIDTH PITCH OFFSET --core-pitch PITCH
                      [--keepout FILE --keepout-margin UM]

Exits 1 when a read-data net crosses a macro or a supply stripe over a macro
is missing, cut or short, and 2 when the inputs cannot be read.

With --keepout, each read-data net over a macro gets one line in FILE for the
layout's change stage: the net as the DEF names it, the macro, the layer and
the box (um) of its wires over the macro grown by the margin and clipped to
the part of the macro that counts (1 um in from its edges), then the other
nets with wires of that layer in the box, or '-'."""

import argparse
import collections
import re
import sys

# Wires within 1 um of a macro edge reach its pins and are not counted
INSET_UM = 1.0

# The power grid lays Metal5 stripes across a flat macro and TopMetal1 stripes
# across a turned one, each at right angles to the macro's Metal4 supply pins.
FLAT = ("N", "S", "FN", "FS")
TURNED = ("E", "W", "FE", "FW")
STRIPE_LAYER = {"flat": ("Metal5", "x"), "turned": ("TopMetal1", "y")}

READ_PIN = re.compile(r"^[AB]_DOUT\[")
BIST_PIN = re.compile(r"^[AB]_BIST_")
READ_WORD = re.compile(r"(^|/)(capture_word|g_far\.far_word)\[\d+\]$")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
CLASSES = ("read data", "BIST", "clock", "control")
ROUTE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class Unparsed(Exception):
    pass


def cannot_run(message):
    print("CHECK-ERROR cannot run: %s" % message)
    sys.exit(2)


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def read_lefs(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            cannot_run("%s: %s" % (path, error.strerror))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if not (kind and size and kind.group(1) == "BLOCK"):
                continue
            supplies = set()
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END (\S+)", body, re.S | re.M):
                if re.search(r"^\s*USE (POWER|GROUND)\b", pin.group(2), re.M):
                    supplies.add(pin.group(1))
            cells[match.group(1)] = (float(size.group(1)), float(size.group(2)), supplies)
    if not cells:
        cannot_run("no block macro in the LEFs")
    return cells


def section(text, name, path):
    start = re.search(r"^%s (\d+) ;" % name, text, re.M)
    end = text.find("\nEND %s" % name)
    if start is None or end < start.end():
        cannot_run("%s has no %s section" % (path, name))
    return text[start.end():end], int(start.group(1))


def parse_element(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens:
        raise Unparsed("empty route element")
    layer, width, index = tokens[0], None, 1
    if index < len(tokens) and tokens[index].isdigit():
        width = int(tokens[index])
        index += 1
    while index < len(tokens) and "=" in tokens[index]:
        index += 1
    # A non-default rule's nets may go back to the layer's own width
    if index < len(tokens) and tokens[index] == "TAPER":
        index += 1
    elif index < len(tokens) and tokens[index] == "TAPERRULE":
        index += 2

    points, wires, via_seen = [], [], False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            if via_seen:
                raise Unparsed("a path that goes on after a via")
            close = tokens.index(")", index) if ")" in tokens[index:] else -1
            values = tokens[index + 1:close]
            if close < 0 or len(values) not in (2, 3):
                raise Unparsed("bad point")
            x = points[-1][0] if values[0] == "*" and points else values[0]
            y = points[-1][1] if values[1] == "*" and points else values[1]
            try:
                points.append((int(x), int(y)))
            except ValueError:
                raise Unparsed("bad point")
            index = close + 1
        elif token == "RECT":
            if tokens[index + 1:index + 2] != ["("] or tokens[index + 6:index + 7] != [")"]:
                raise Unparsed("bad RECT")
            index += 7
        elif re.match(r"^[A-Za-z]\w*$", token):
            via_seen = True
            index += 1
        else:
            raise Unparsed("unknown token %s" % token)
    if not points:
        raise Unparsed("no point")
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 != x1 and y0 != y1:
            raise Unparsed("diagonal segment")
        wires.append((layer, width, x0, y0, x1, y1))
    return wires


def read_nets(body, count, path):
    nets = {}
    blocks = re.split(r"\n\s*- ", body)[1:]
    if len(blocks) != count:
        cannot_run("%s declares %d nets in a section and holds %d" % (path, count, len(blocks)))
    for block in blocks:
        block = re.sub(r"\+ (SHAPE|STYLE|MASK) (\S+)", r"\1=\2", block.strip().rstrip(";"))
        parts = block.split("+ ")
        name = parts[0].split(None, 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0])
        use, wires = "SIGNAL", []
        for part in parts[1:]:
            words = part.split(None, 1)
            if not words:
                continue
            if words[0] == "USE" and len(words) > 1:
                use = words[1].split()[0]
            elif words[0] in ROUTE_KEYS:
                route = words[1] if len(words) > 1 else ""
                for element in re.split(r"\bNEW\b", route):
                    try:
                        wires.extend(parse_element(element))
                    except Unparsed as problem:
                        cannot_run("%s, net %s: %s in '%s'" % (path, plain(name), problem, element.strip()[:120]))
        net = nets.setdefault(name, {"pins": [], "use": use, "wires": []})
        net["pins"].extend(pins)
        net["wires"].extend(wires)
    return nets


# ----------------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------------

def read_data(nets, macros, cells):
    # A buffer, inverter or delay cell that design repair put on a read word
    # carries the same word, so its output net is read data too.
    outputs = collections.defaultdict(list)
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            if pin in ("X", "Y") and REPEATER.match(cells.get(instance, "")):
                outputs[instance].append(name)
    found = {name for name, net in nets.items()
             if READ_WORD.search(plain(name))
             or any(instance in macros and READ_PIN.match(pin) for instance, pin in net["pins"])}
    queue = list(found)
    while queue:
        for instance, pin in nets[queue.pop()]["pins"]:
            if pin != "A" or instance not in outputs:
                continue
            for name in outputs[instance]:
                if name not in found:
                    found.add(name)
                    queue.append(name)
    return found


def net_class(name, net, macros, read):
    if name in read:
        return "read data"
    if (net["use"] == "CLOCK" or plain(name).startswith("clknet_")
            or any(pin.endswith("CLK") for instance, pin in net["pins"] if instance != "PIN")):
        return "clock"
    if any(instance in macros and BIST_PIN.match(pin) for instance, pin in net["pins"]) or "mbist" in plain(name):
        return "BIST"
    return "control"


def crossings(nets, macros, dbu):
    inset = INSET_UM * dbu
    boxes = {name: (left + inset, bottom + inset, right - inset, top - inset)
             for name, (cell, orient, (left, bottom, right, top)) in macros.items()}
    outer = (min(box[0] for box in boxes.values()), min(box[1] for box in boxes.values()),
             max(box[2] for box in boxes.values()), max(box[3] for box in boxes.values()))
    over = {}
    for name, net in nets.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        for layer, width, x0, y0, x1, y1 in net["wires"]:
            low_x, high_x = min(x0, x1), max(x0, x1)
            low_y, high_y = min(y0, y1), max(y0, y1)
            if high_x < outer[0] or low_x > outer[2] or high_y < outer[1] or low_y > outer[3]:
                continue
            for macro, (left, bottom, right, top) in boxes.items():
                if high_x < left or low_x > right or high_y < bottom or low_y > top:
                    continue
                length = (min(high_x, right) - max(low_x, left)) + (min(high_y, top) - max(low_y, bottom))
                if length <= 0:
                    continue
                entry = over.setdefault(name, {"macros": collections.defaultdict(float), "layers": set()})
                entry["macros"][macro] += length / dbu
                entry["layers"].add(layer)
    return over


def write_keepouts(path, nets, macros, over, read, margin_um, dbu):
    inset, margin = INSET_UM * dbu, round(margin_um * dbu)
    lines = []
    for name in sorted(over, key=plain):
        if name not in read:
            continue
        for macro in sorted(over[name]["macros"], key=plain):
            left, bottom, right, top = macros[macro][2]
            for layer in sorted(over[name]["layers"]):
                parts = [(max(min(x0, x1), left + inset), max(min(y0, y1), bottom + inset),
                          min(max(x0, x1), right - inset), min(max(y0, y1), top - inset))
                         for wire_layer, width, x0, y0, x1, y1 in nets[name]["wires"] if wire_layer == layer]
                parts = [part for part in parts if part[0] <= part[2] and part[1] <= part[3]]
                if not parts:
                    continue
                box = (max(min(part[0] for part in parts) - margin, left + inset),
                       max(min(part[1] for part in parts) - margin, bottom + inset),
                       min(max(part[2] for part in parts) + margin, right - inset),
                       min(max(part[3] for part in parts) + margin, top - inset))
                others = sorted(other for other, net in nets.items()
                             if other != name and net["use"] not in ("POWER", "GROUND")
                             and any(wire_layer == layer and max(x0, x1) >= box[0] and min(x0, x1) <= box[2]
                                     and max(y0, y1) >= box[1] and min(y0, y1) <= box[3]
                                     for wire_layer, width, x0, y0, x1, y1 in net["wires"]))
                lines.append("%s %s %s %.3f %.3f %.3f %.3f %s" % (name, macro, layer, box[0] / dbu, box[1] / dbu,
                                                                  box[2] / dbu, box[3] / dbu, " ".join(others) or "-"))
    with open(path, "w") as stream:
        stream.write("".join(line + "\n" for line in lines))


# ----------------------------------------------------------------------------
# Supply stripes
# ----------------------------------------------------------------------------

def stripe_pieces(nets, supply_nets, min_width):
    pieces = collections.defaultdict(list)
    for name in supply_nets:
        for layer, width, x0, y0, x1, y1 in nets[name]["wires"]:
            if width is None or width < min_width:
                continue
            if y0 == y1 and x0 != x1:
                pieces[(layer, "x", y0)].append((min(x0, x1), max(x0, x1), name))
            elif x0 == x1 and y0 != y1:
                pieces[(layer, "y", x0)].append((min(y0, y1), max(y0, y1), name))
    return pieces


def check_stripes(macros, pieces, strap, tolerance, dbu):
    pitch, offset = (round(value * dbu) for value in strap[1:])
    results = {}
    for macro, (cell, orient, (left, bottom, right, top)) in macros.items():
        layer, run = STRIPE_LAYER["flat" if orient in FLAT else "turned"]
        if run == "x":
            origin, extent, low, high, axis = bottom, top - bottom, left, right, "y"
        else:
            origin, extent, low, high, axis = left, right - left, bottom, top, "x"

        # VDD and VSS share the pitch, so a stripe is due every half pitch
        # whose centre line lies over the macro
        tracks = []
        while offset + round(len(tracks) * pitch / 2) <= extent:
            tracks.append(origin + offset + round(len(tracks) * pitch / 2))

        faults = []
        for track in tracks:
            where = "%s %s=%.3f" % (layer, axis, track / dbu)
            spans = sorted((max(start, low), min(end, high), net)
                           for start, end, net in pieces.get((layer, run, track), [])
                           if end > low and start < high)
            if not spans:
                faults.append((track, "%s: missing" % where))
                continue
            names = sorted({net for start, end, net in spans})
            if len(names) > 1:
                faults.append((track, "%s: holds %s" % (where, " and ".join(names))))
            merged = [list(spans[0][:2])]
            for start, end, net in spans[1:]:
                if start > merged[-1][1]:
                    merged.append([start, end])
                else:
                    merged[-1][1] = max(merged[-1][1], end)
            for (start, end), (next_start, next_end) in zip(merged, merged[1:]):
                faults.append((track, "%s %s: cut from %s=%.3f to %.3f"
                               % (where, names[0], run, end / dbu, next_start / dbu)))

            # The grid trims a stripe back to its last via, and the vias up to
            # the core grid come once per core strap pitch, so an end may stand
            # back from the macro edge by up to that pitch.
            if merged[0][0] > low + tolerance:
                faults.append((track, "%s %s: starts %.3f um in from the macro edge"
                               % (where, names[0], (merged[0][0] - low) / dbu)))
            if merged[-1][1] < high - tolerance:
                faults.append((track, "%s %s: ends %.3f um in from the macro edge"
                               % (where, names[0], (high - merged[-1][1]) / dbu)))
        results[macro] = {"layer": layer, "tracks": len(tracks),
                          "broken": len({track for track, text in faults}),
                          "faults": [text for track, text in faults]}
    return results


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--strap", nargs=3, type=float, required=True, metavar=("WIDTH", "PITCH", "OFFSET"))
    parser.add_argument("--core-pitch", type=float, required=True)
    parser.add_argument("--keepout")
    parser.add_argument("--keepout-margin", type=float, default=10.0)
    options = parser.parse_args()

    lef_cells = read_lefs(options.lef)
    try:
        text = open(options.def_file).read()
    except OSError as error:
        cannot_run("%s: %s" % (options.def_file, error.strerror))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        cannot_run("%s has no units" % options.def_file)
    dbu = int(units.group(1))

    # Components and placed macros
    cells, macros = {}, {}
    pattern = r"^\s*- (\S+) (\S+)(?:\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+))?"
    for match in re.finditer(pattern, section(text, "COMPONENTS", options.def_file)[0], re.M):
        instance, cell = match.group(1), match.group(2)
        cells[instance] = cell
        if cell not in lef_cells:
            continue
        if match.group(5) not in FLAT + TURNED:
            cannot_run("macro %s is not placed or has orientation %s" % (plain(instance), match.group(5)))
        width, height, supplies = lef_cells[cell]
        if match.group(5) in TURNED:
            width, height = height, width
        x, y = int(match.group(3)), int(match.group(4))
        macros[instance] = (cell, match.group(5), (x, y, x + round(width * dbu), y + round(height * dbu)))
    if not macros:
        cannot_run("no macro of the LEFs is placed in %s" % options.def_file)

    nets = read_nets(*section(text, "NETS", options.def_file), options.def_file)
    special = read_nets(*section(text, "SPECIALNETS", options.def_file), options.def_file)
    del text

    # Supply nets that reach a macro supply pin
    supply_pins = set().union(*(lef_cells[cell][2] for cell, orient, box in macros.values()))
    supply_nets = sorted(name for name, net in special.items()
                         if net["use"] in ("POWER", "GROUND")
                         and any(pin in supply_pins and (instance == "*" or instance in macros)
                                 for instance, pin in net["pins"]))
    if not supply_nets:
        cannot_run("no special net of %s reaches a macro supply pin" % options.def_file)
    for name, net in special.items():
        if name not in nets:
            nets[name] = net
        elif net["use"] not in ("POWER", "GROUND"):
            nets[name]["wires"].extend(net["wires"])

    # Signal nets over the macros
    over = crossings(nets, macros, dbu)
    read = read_data(nets, macros, cells)
    by_class = {kind: [0, 0.0] for kind in CLASSES}
    by_macro = collections.defaultdict(collections.Counter)
    length_by_macro = collections.defaultdict(float)
    lines, misses = [], []
    for name in sorted(over, key=plain):
        kind = net_class(name, nets[name], macros, read)
        length = sum(over[name]["macros"].values())
        by_class[kind][0] += 1
        by_class[kind][1] += length
        for macro, part in over[name]["macros"].items():
            by_macro[macro][kind] += 1
            length_by_macro[macro] += part
        line = "%s: %s, %.1f um on %s over %s" % (plain(name), kind, length, ", ".join(sorted(over[name]["layers"])),
                                                 ", ".join(sorted(plain(macro) for macro in over[name]["macros"])))
        if kind == "read data":
            misses.append("MISS " + line)
            lines.append("MISS " + line)
        else:
            lines.append("ok   " + line)

    if options.keepout:
        write_keepouts(options.keepout, nets, macros, over, read, options.keepout_margin, dbu)

    # Supply stripes over the macros
    pieces = stripe_pieces(special, supply_nets, round(options.strap[0] * dbu))
    stripes = check_stripes(macros, pieces, options.strap, round(options.core_pitch * dbu), dbu)
    stripe_misses = ["MISS stripe %s %s" % (plain(macro), fault)
                     for macro in sorted(stripes, key=plain) for fault in stripes[macro]["faults"]]

    # Report
    total = sum(length for count, length in by_class.values())
    class_table = ["%-10s %6s %12s" % ("class", "nets", "length (um)")]
    class_table += ["%-10s %6d %12.1f" % (kind, by_class[kind][0], by_class[kind][1]) for kind in CLASSES]
    class_table.append("%-10s %6d %12.1f" % ("total", len(over), total))
    macro_table = ["%-42s %5s %5s %5s %7s %11s  %-9s %6s %6s"
                   % ("macro", "read", "BIST", "clock", "control", "length (um)", "stripes", "tracks", "whole")]
    for macro in sorted(macros, key=plain):
        counts, result = by_macro[macro], stripes[macro]
        macro_table.append("%-42s %5d %5d %5d %7d %11.1f  %-9s %6d %6d"
                           % (plain(macro), counts["read data"], counts["BIST"], counts["clock"], counts["control"],
                              length_by_macro[macro], result["layer"], result["tracks"],
                              result["tracks"] - result["broken"]))
    tracks = sum(result["tracks"] for result in stripes.values())
    whole = tracks - sum(result["broken"] for result in stripes.values())
    failed = bool(misses or stripe_misses)
    settings = ("supply nets %s, stripes %g um wide at %g um pitch from %g um, ends within %g um of the macro edges"
                % (" and ".join(supply_nets), options.strap[0], options.strap[1], options.strap[2], options.core_pitch))
    verdict = ("macro wires: %d macros, %d signal nets over them (%.0f um), %d read data, "
               "%d of %d supply stripes whole: %s"
               % (len(macros), len(over), total, by_class["read data"][0], whole, tracks,
                  "FAIL" if failed else "pass"))
    with open(options.report, "w") as stream:
        stream.write("\n".join([settings, ""] + class_table + [""] + macro_table + [""]
                               + stripe_misses + [""] + lines + ["", verdict]) + "\n")
    print("\n".join(class_table + [""] + macro_table + [""]))
    problems = stripe_misses + misses
    print("\n".join(problems[:60]))
    if len(problems) > 60:
        print("... %d more in %s" % (len(problems) - 60, options.report))
    print(verdict)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
