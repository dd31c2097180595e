#!/usr/bin/env python3
# ==============================================================================
# gds_merge.py : DEF to GDS with kit cell layouts
# ==============================================================================

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

VIA_PREFIX = "VIA_"
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
KIT_TECH = "ihp-sg13g2/libs.tech/klayout/tech"

# DEF orientation against KLayout's rotation code (r0 r90 r180 r270 m0 m45 m90 m135)
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}


def fail(errors, text):
    errors.append(text)
    print(f"ERROR: {text}")


# ------------------------------------------------------------------------------
# DEF text
# ------------------------------------------------------------------------------

def def_sections(path):
    sections = collections.defaultdict(list)
    current = None
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current is None and word in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "PINS"):
                current = word
                continue
            if current is not None and line.startswith("END " + current):
                current = None
                continue
            if current is not None:
                sections[current].append(line)
            elif word in ("DIEAREA", "DESIGN", "UNITS"):
                sections[word].append(line)
    return sections


def def_components(sections):
    text = " ".join(sections["COMPONENTS"])
    components = {}
    for statement in text.split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        components[name.replace("\\", "")] = (master, place)
    return components


def lef_sizes(lef_files):
    sizes = {}
    macro = None
    units = 1000
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                tokens = line.split()
                if len(tokens) >= 2 and tokens[0] == "MACRO":
                    macro = tokens[1]
                elif macro and len(tokens) >= 4 and tokens[0] == "SIZE":
                    sizes[macro] = db.Box(0, 0, round(float(tokens[1]) * units),
                                          round(float(tokens[3]) * units))
                    macro = None
    return sizes


def lef_via_names(lef_files):
    names = set()
    pattern = re.compile(r"^\s*VIA\s+(\S+)", re.IGNORECASE)
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    names.add(match.group(1))
    return names


def def_via_counts(sections, via_names):
    via_names = via_names | {line.split()[1] for line in sections["VIAS"] if line.strip().startswith("- ")}
    counts = collections.Counter()
    for section in ("NETS", "SPECIALNETS"):
        tokens = " ".join(sections[section]).replace(";", " ; ").split()
        for index, token in enumerate(tokens):
            if token not in via_names or tokens[index - 1] == "-":
                continue
            repeat = 1
            if index + 4 < len(tokens) and tokens[index + 1] == "DO":
                repeat = int(tokens[index + 2]) * int(tokens[index + 4])
            counts[token] += repeat
    return counts


def def_shape_counts(sections):
    # Wire segments and rectangles of the nets, and pin shapes, by layer: each
    # is one shape of the top cell on the layer's drawing datatype, and a pin
    # is one more on its pin datatype
    wires = collections.Counter()
    pins = collections.Counter()
    inside = ("SHAPE", "STYLE", "MASK", "TAPERRULE")
    for section in ("NETS", "SPECIALNETS"):
        tokens = " ".join(sections[section]).replace("(", " ( ").replace(")", " ) ").split()
        index = 0
        while index < len(tokens) - 1:
            token = tokens[index]
            if token == "RECT" and tokens[index + 1] in LAYERS:
                wires[tokens[index + 1]] += 1
            if token not in ("ROUTED", "FIXED", "COVER", "NEW") or tokens[index + 1] not in LAYERS:
                index += 1
                continue
            layer = tokens[index + 1]
            index += 2
            points = 0
            while index < len(tokens) and tokens[index] not in ("NEW", ";", "-"):
                if tokens[index] == "+" and tokens[index + 1] not in inside:
                    break
                points += tokens[index] == "("
                index += 1
            wires[layer] += max(points - 1, 0)
    tokens = " ".join(sections["PINS"]).split()
    for index, token in enumerate(tokens[:-1]):
        if token == "LAYER" and tokens[index + 1] in LAYERS:
            pins[tokens[index + 1]] += 1
    return wires, pins


# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------

def read_def(def_path, lef_files, map_file):
    # LEF files are given with full paths: a technology file's relative LEF
    # paths count from the DEF's folder, and vias are then lost with only a
    # warning.
    technology = db.Technology()
    technology.load(os.path.join(os.environ["PDK_ROOT"], KIT_TECH, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = map_file
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.via_cellname_prefix = VIA_PREFIX
    config.produce_inst_names = True
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def merge_cells(layout, top, gds_files, lef_boxes, errors):
    masters = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith(VIA_PREFIX):
            masters[cell.name] = cell

    for cell in masters.values():
        cell.clear()

    source_of = {}
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        for name, cell in masters.items():
            if name in source_of or not library.has_cell(name):
                continue
            cell.copy_tree(library.cell(name))
            source_of[name] = path

    for name, cell in sorted(masters.items()):
        if name not in source_of:
            fail(errors, f"cell {name} has no layout in the GDS files")
        elif cell.is_empty():
            fail(errors, f"cell {name} is empty in {source_of[name]}")

    # The kit's boundary layer, or the whole layout where a cell has none
    # (the bond pad), must be the LEF's size
    boundary = layout.find_layer(189, 4)
    checked = 0
    for name in source_of:
        outline = masters[name].bbox_per_layer(boundary) if boundary is not None else db.Box()
        if outline.empty():
            outline = masters[name].bbox()
        if name not in lef_boxes:
            fail(errors, f"cell {name} has no LEF size")
        elif outline != lef_boxes[name]:
            fail(errors, f"cell {name}: GDS outline {outline} against LEF {lef_boxes[name]}")
        else:
            checked += 1

    by_file = collections.Counter(source_of.values())
    for path, count in sorted(by_file.items()):
        print(f"cells from {os.path.basename(path):40s} {count:6d}")
    print(f"cells of the LEF's size                 {checked:6d} of {len(masters)}")
    return masters


def add_sealring(layout, top, seal_path, die, errors):
    seal = db.Layout()
    seal.read(seal_path)
    seal_top = seal.top_cell()
    edge = seal.find_layer(39, 4)
    if edge is None or db.Region(seal_top.begin_shapes_rec(edge)).bbox() != die:
        fail(errors, f"seal ring edge in {seal_path} is not the die {die}")
    for instance in seal_top.each_inst():
        ring = layout.create_cell(instance.cell.name)
        ring.copy_tree(instance.cell)
        top.insert(db.CellInstArray(ring.cell_index(), instance.trans))
    print(f"seal ring {seal_path}: {db.Region(seal_top.begin_shapes_rec(edge)).bbox().to_dtype(seal.dbu)}")


# ------------------------------------------------------------------------------
# Check against the DEF
# ------------------------------------------------------------------------------

def check_layout(layout, top, sections, via_names, lef_boxes, errors):
    components = def_components(sections)
    placed = {}
    property_key = 1
    masters = {master for master, _ in components.values()}
    unnamed = 0
    for instance in top.each_inst():
        name = instance.property(property_key)
        if instance.cell.name.startswith(VIA_PREFIX):
            continue
        if name is None:
            unnamed += instance.cell.name in masters
            continue
        placed[str(name)] = instance
    if unnamed:
        fail(errors, f"{unnamed} instances of the DEF's cells have no instance name")
    for master in sorted(masters):
        cell = layout.cell(master)
        if cell is not None and cell.is_empty():
            fail(errors, f"cell {master} has no layout")

    # Placement: master, orientation and the DEF origin at the outline's lower left
    missing = wrong = 0
    for name, (master, place) in components.items():
        if place is None:
            fail(errors, f"component {name} is not placed")
            continue
        instance = placed.pop(name, None)
        if instance is None:
            missing += 1
            if missing <= 10:
                fail(errors, f"component {name} ({master}) is missing in the GDS")
            continue
        cell = instance.cell
        placed_box = lef_boxes.get(master, db.Box()).transformed(instance.trans)
        x, y, orientation = place
        if (cell.name != master or instance.trans.rot != ORIENTATIONS[orientation]
                or placed_box.left != x or placed_box.bottom != y):
            wrong += 1
            if wrong <= 10:
                fail(errors, f"component {name}: DEF {master} {orientation} ({x} {y}), "
                             f"GDS {cell.name} {instance.trans} ({placed_box.left} {placed_box.bottom})")
    if missing > 10 or wrong > 10:
        fail(errors, f"{missing} components missing and {wrong} misplaced in all")
    for name in list(placed)[:10]:
        fail(errors, f"instance {name} of the GDS is not in the DEF")
    print(f"components in the DEF {len(components):8d}, matched {len(components) - missing - wrong:8d}")

    # Vias: every via of the DEF's nets is one via cell instance in the top cell
    expected = def_via_counts(sections, via_names)
    found = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(VIA_PREFIX):
            found[name[len(VIA_PREFIX):]] += instance.size()
    for name in sorted(set(expected) | set(found)):
        if expected[name] != found[name]:
            fail(errors, f"via {name}: {expected[name]} in the DEF, {found[name]} in the GDS")
    print(f"vias in the DEF {sum(expected.values()):8d}, in the GDS {sum(found.values()):8d} "
          f"({len(expected)} kinds)")

    # Wires and pins, by layer
    wires, pins = def_shape_counts(sections)
    for name, number in LAYERS.items():
        counts = []
        for datatype, expected in ((0, wires[name] + pins[name]), (2, pins[name])):
            index = layout.find_layer(number, datatype)
            shapes = top.shapes(index) if index is not None else None
            found = 0 if shapes is None else sum(1 for _ in shapes.each(db.Shapes.SBoxes | db.Shapes.SPaths | db.Shapes.SPolygons))
            counts.append(found)
            if found != expected:
                fail(errors, f"{name} {number}/{datatype}: {expected} shapes in the DEF, {found} in the GDS")
        print(f"{name:10s} wires {wires[name]:8d}  pins {pins[name]:4d}  GDS shapes {counts[0]:8d} {counts[1]:4d}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["merge", "check"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", default=[])
    parser.add_argument("--sealring")
    parser.add_argument("--layout", help="GDS to write (merge) or to read (check)")
    args = parser.parse_args()

    start = time.time()
    errors = []
    sections = def_sections(args.def_path)
    if "".join(sections["UNITS"]).split()[3:4] != ["1000"]:
        sys.exit(f"ERROR: {args.def_path} is not in units of 1 nm, as the kit's layouts are")
    via_names = lef_via_names(args.lef)
    lef_boxes = lef_sizes(args.lef)
    map_file = os.path.join(os.environ["PDK_ROOT"], KIT_TECH, "sg13g2.map")

    if args.mode == "merge":
        layout = read_def(args.def_path, args.lef, map_file)
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"ERROR: no cell {args.top} in {args.def_path}")
        print(f"read {args.def_path} in {time.time() - start:.0f} s")
        merge_cells(layout, top, args.gds, lef_boxes, errors)
        numbers = [int(value) for value in re.findall(r"-?\d+", sections["DIEAREA"][0])]
        die = db.Box(*numbers[:4])
        if args.sealring:
            add_sealring(layout, top, args.sealring, die, errors)
        check_layout(layout, top, sections, via_names, lef_boxes, errors)

        # Cells read from the libraries but not placed are dropped
        layout.cleanup([top.cell_index()])
        extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
        if extra:
            fail(errors, f"cells outside {args.top}: {' '.join(extra[:10])}")
        options = db.SaveLayoutOptions()
        options.write_context_info = False
        layout.write(args.layout, options)
    else:
        layout = db.Layout()
        layout.read(args.layout)
        top = layout.cell(args.top)
        if top is None or len(layout.top_cells()) != 1:
            sys.exit(f"ERROR: {args.layout} needs exactly one top cell, {args.top}")
        check_layout(layout, top, sections, via_names, lef_boxes, errors)

    print(f"{args.mode}: {len(errors)} errors, {time.time() - start:.0f} s")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
