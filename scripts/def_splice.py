#!/usr/bin/env python3
# ==============================================================================
# def_splice.py : splice routed nets of a scratch DEF into a DEF
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

HELD_LAYERS = {"Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}


class SpliceError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_def(path):
    """Split a DEF into the text before NETS, its net entries and the text after."""
    with open(path, "rb") as stream:
        lines = stream.read().split(b"\n")
    start = next((i for i, line in enumerate(lines) if line.startswith(b"NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line == b"END NETS"), None)
    if start is None or end is None or end < start:
        raise SpliceError(f"{path}: no NETS section")
    entries = []
    names = {}
    current = None
    for number, line in enumerate(lines[start + 1:end], start + 2):
        if line.startswith(b"    - "):
            if current is not None:
                raise SpliceError(f"{path}:{number}: net entry starts inside another")
            current = [line]
        elif current is None:
            raise SpliceError(f"{path}:{number}: line outside a net entry: {line[:60]!r}")
        else:
            current.append(line)
        if line.rstrip().endswith(b";"):
            name = current[0].split()[1].decode()
            if name in names:
                raise SpliceError(f"{path}: net {name} appears twice")
            names[name] = len(entries)
            entries.append(b"\n".join(current))
            current = None
    if current is not None:
        raise SpliceError(f"{path}: last net entry is not closed")
    declared = int(lines[start].split()[1])
    if declared != len(entries):
        raise SpliceError(f"{path}: NETS declares {declared} nets and holds {len(entries)}")
    return {"before": b"\n".join(lines[:start + 1]), "entries": entries, "names": names,
            "after": b"\n".join(lines[end:])}


def read_names(path):
    with open(path) as stream:
        names = []
        for line in stream:
            line = line.strip()
            if line and line not in names:
                names.append(line)
    return names


def via_layers(tech_lef, def_text):
    """Cut layer of every via, from the LEF and the DEF's VIAS section."""
    cuts = {}
    name = None
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "LAYER":
                layer = words[1].rstrip(";")
                if layer.startswith(("Via", "TopVia", "Cont")):
                    cuts[name] = layer
            elif name and words[:1] == ["END"]:
                name = None
    for match in re.finditer(rb"^\s+- (\S+) .*?\+ LAYERS (\S+) (\S+) (\S+)", def_text, re.M):
        cuts[match.group(1).decode()] = match.group(3).decode()
    return cuts


# ------------------------------------------------------------------------------
# Net entries
# ------------------------------------------------------------------------------

def connections(entry):
    """The pins of a net entry, in order."""
    text = entry.decode()
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text, maxsplit=1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(None, 2)[2] if len(head.split()) > 2 else "")


def wiring_items(entry, cuts):
    """Shapes of a net entry's regular wiring as comparable tuples."""
    text = entry.decode()
    found = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    if not found:
        return []
    body = text[found.start():].rstrip().rstrip(";")
    items = []
    for path in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", body):
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" and point else values[0]
                y = point[1] if values[1] == "*" and point else values[1]
                new = (int(x), int(y))
                if point is not None:
                    items.append(("segment", layer) + tuple(sorted([point, new])))
                point = new
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                items.append(("patch", layer, point, tuple(tokens[index + 2:close])))
                index = close + 1
            elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "VIRTUAL"):
                index += 2 if token not in ("TAPER",) else 1
            elif token in cuts:
                items.append(("via", cuts[token], token, point))
                index += 1
            else:
                raise SpliceError(f"unread wiring token {token!r} in {text.split()[1]}")
    return items


def held_items(items):
    held = []
    for item in items:
        layer = item[1]
        if layer in HELD_LAYERS:
            held.append(item)
    return Counter(held)


# ------------------------------------------------------------------------------
# Splice and checks
# ------------------------------------------------------------------------------

def splice(source, scratch, touched):
    entries = list(source["entries"])
    for name in touched:
        entries[source["names"][name]] = scratch["entries"][scratch["names"][name]]
    return b"\n".join([source["before"]] + entries + [source["after"]])


def check(source, scratch, result, touched, routed, extended, cuts, report):
    errors = []
    for name in touched:
        for label, design in (("input", source), ("scratch", scratch), ("output", result)):
            if name not in design["names"]:
                errors.append(f"{name} is missing from the {label} DEF")
    if errors:
        return errors

    if result["before"] == source["before"] and result["after"] == source["after"]:
        report.append("sections other than NETS: identical to the input")
    else:
        errors.append("a section other than NETS differs from the input")
    if result["names"] != source["names"]:
        errors.append("the output's nets or their order differ from the input")
        return errors

    # Only the header comment may differ between the scratch DEF and the input
    def body(text):
        return b"\n".join(line for line in text.split(b"\n") if not line.startswith(b"#"))
    if body(scratch["before"]) == body(source["before"]) and scratch["after"] == source["after"]:
        report.append("scratch DEF sections other than NETS: identical to the input (no cell, pin or supply moved)")
    else:
        errors.append("the scratch DEF differs from the input outside NETS")

    touched_set = set(touched)
    same = 0
    for name, index in source["names"].items():
        if name in touched_set:
            continue
        if result["entries"][index] == source["entries"][index]:
            same += 1
        else:
            errors.append(f"untouched net {name} differs from the input")
    report.append(f"untouched net entries identical to the input: {same} of {len(source['names']) - len(touched)}")

    added_by_layer = Counter()
    added_length = Counter()
    held_same = 0
    for name in touched:
        output = result["entries"][result["names"][name]]
        if output != scratch["entries"][scratch["names"][name]]:
            errors.append(f"{name} is not the scratch DEF's entry")
        before = source["entries"][source["names"][name]]
        if connections(output) != connections(before):
            errors.append(f"{name} has other pins than in the input")
        if (name in routed or name in extended) and not wiring_items(output, cuts):
            errors.append(f"{name} is to be routed or extended and has no wiring")
        items_before = Counter(wiring_items(before, cuts))
        items_after = Counter(wiring_items(output, cuts))
        held_before = held_items(items_before.elements())
        held_after = held_items(items_after.elements())
        if held_before != held_after:
            errors.append(f"{name} changed on held layers: "
                          f"{sum((held_before - held_after).values())} shapes gone, "
                          f"{sum((held_after - held_before).values())} added")
        else:
            held_same += 1
        kept = sum((items_before & items_after).values())
        added = items_after - items_before
        for item, count in added.items():
            added_by_layer[item[1]] += count
            if item[0] == "segment":
                (x1, y1), (x2, y2) = item[2], item[3]
                added_length[item[1]] += count * (abs(x2 - x1) + abs(y2 - y1))
        report.append(f"touched {name}: {sum(items_before.values())} shapes in, {sum(items_after.values())} out, "
                      f"{kept} kept, {sum(added.values())} new, {sum(held_after.values())} on held layers, "
                      f"{'unchanged' if held_before == held_after else 'CHANGED'} there")
    report.append(f"touched nets unchanged from Via4 up: {held_same} of {len(touched)}")
    units = int(re.search(rb"^UNITS DISTANCE MICRONS (\d+)", source["before"], re.M).group(1))
    report.append("new wiring of the touched nets by layer: "
                  + (", ".join(f"{layer} {count} shapes" + (f" {added_length[layer] / units:.1f} um" if added_length[layer] else "")
                               for layer, count in sorted(added_by_layer.items())) or "none"))
    return errors


def check_reference(reference, result, touched, routed, report):
    """The output against the DEF of the release it changes."""
    errors = []
    def outside(text):
        return [line for line in text.split(b"\n") if not line.startswith((b"#", b"NETS "))]
    if outside(reference["before"]) == outside(result["before"]) and reference["after"] == result["after"]:
        report.append("reference: sections other than NETS identical, but for the net count")
    else:
        errors.append("reference: a section other than NETS differs")
    touched_set = set(touched)
    same = 0
    for name, index in reference["names"].items():
        if name not in result["names"]:
            errors.append(f"reference: net {name} is missing from the output")
        elif name not in touched_set:
            if result["entries"][result["names"][name]] == reference["entries"][index]:
                same += 1
            else:
                errors.append(f"reference: untouched net {name} differs")
    new = [name for name in result["names"] if name not in reference["names"]]
    for name in new:
        if name not in routed:
            errors.append(f"reference: net {name} is new and not routed")
    report.append(f"reference: untouched net entries identical: {same} of "
                  f"{len([name for name in reference['names'] if name not in touched_set])}, "
                  f"{len(new)} new nets")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Splice routed nets of a scratch DEF into a DEF.")
    parser.add_argument("--input", required=True, help="DEF of the design, every net in its wiring")
    parser.add_argument("--scratch", required=True, help="DEF written by the routing session")
    parser.add_argument("--output", required=True, help="DEF to write, or to check with --check-only")
    parser.add_argument("--route-nets", required=True, help="file of routed net names")
    parser.add_argument("--prune-nets", required=True, help="file of pruned net names")
    parser.add_argument("--extend-nets", help="file of extended net names")
    parser.add_argument("--reference", help="DEF of the release before the change, for untouched nets")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the vias' cut layers")
    parser.add_argument("--check-only", action="store_true", help="check an existing output, write nothing")
    arguments = parser.parse_args()

    try:
        routed = read_names(arguments.route_nets)
        extended = read_names(arguments.extend_nets) if arguments.extend_nets else []
        touched = []
        for name in routed + read_names(arguments.prune_nets) + extended:
            if name not in touched:
                touched.append(name)
        source = read_def(arguments.input)
        scratch = read_def(arguments.scratch)
        missing = [name for name in touched if name not in source["names"] or name not in scratch["names"]]
        if missing:
            raise SpliceError(f"nets not in both DEFs: {' '.join(missing)}")
        cuts = via_layers(arguments.tech_lef, source["before"])
        if not arguments.check_only:
            with open(arguments.output, "wb") as stream:
                stream.write(splice(source, scratch, touched))
        result = read_def(arguments.output)
        report = []
        errors = check(source, scratch, result, touched, set(routed), set(extended), cuts, report)
        if arguments.reference:
            errors += check_reference(read_def(arguments.reference), result, touched, set(routed), report)
    except (SpliceError, OSError, ValueError) as error:
        print(f"splice: FAIL {error}")
        return 1

    for line in report:
        print(f"splice: {line}")
    for error in errors:
        print(f"splice: ERROR {error}")
    print(f"splice: {'FAIL' if errors else 'PASS'} {arguments.output}, "
          f"{len(touched)} nets taken from the scratch DEF")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
