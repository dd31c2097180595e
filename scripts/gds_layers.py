#!/usr/bin/env python3
# ==============================================================================
# gds_layers.py : layer-by-layer comparison of two GDS files
# ==============================================================================
"""Exits 0 when only the allowed layers differ and every library cell is
identical, 1 when a fixed layer or a library cell differs, and 2 when the
inputs cannot be read or compared."""

import argparse
import collections
import fnmatch
import hashlib
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_ONLY = ["Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"]
LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

# Cells that the GDS recipe writes itself (the routed vias and the fill) are
# judged by their geometry alone. Every other cell comes from a library and
# must be identical.
OWN_CELLS = ["VIA_*", "bdp_fill_*"]


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------------------

def read_layer_names(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no layer properties file {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun(f"layer properties {path} not read: {error}")
    names, bases = {}, {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        match = re.match(r"^\s*(\d+)/(\d+)", source or "")
        if not name or not match:
            continue
        pair = (int(match.group(1)), int(match.group(2)))
        names.setdefault(pair, name)
        bases.setdefault(pair[0], name.split(".")[0])
    if not names:
        raise CannotRun(f"no layers in {path}")
    return names, bases


class Rules:
    def __init__(self, names, bases, allowed):
        self.names, self.bases = names, bases
        known_bases = set(bases.values())
        known_names = set(names.values())
        unknown = [name for name in allowed if name not in known_bases and name not in known_names]
        if unknown:
            raise CannotRun(f"allowed layers not in the kit's layer list: {' '.join(unknown)}")
        self.allowed_bases = {name for name in allowed if name in known_bases}
        self.allowed_names = {name for name in allowed if name in known_names}

    def name(self, pair):
        if pair in self.names:
            return self.names[pair]
        if pair[0] in self.bases:
            return f"{self.bases[pair[0]]}.{pair[1]}"
        return "unknown"

    def allowed(self, pair):
        return self.bases.get(pair[0]) in self.allowed_bases or self.names.get(pair) in self.allowed_names


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

def read_layout(path, top_name, role):
    if not os.path.isfile(path):
        raise CannotRun(f"{role} file {path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{role} file {path} not read: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{role} file {path} has no cell {top_name}")
    return layout, top


def used_pairs(layout, top):
    pairs = set()
    for index in layout.layer_indexes():
        if not top.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    return pairs


def shape_key(shape):
    # The text of a shape carries its property values, not their ids
    return str(shape)


def placement_key(instance):
    # The text of a placement starts with the child's index, which differs
    # between the files, so it is cut off
    return str(instance.cell_inst).split(" ", 1)[1]


def digest(lines):
    hasher = hashlib.blake2b(digest_size=16)
    for line in lines:
        hasher.update(line.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


class Tree:
    """Per layer and cell, a digest of everything drawn below the cell, so
    two layouts with equal digests at the top are the same on that layer."""

    def __init__(self, layout, top):
        self.layout, self.top = layout, top
        self.children = collections.defaultdict(dict)
        self.top_placements = collections.defaultdict(list)
        for index in [top.cell_index()] + list(top.called_cells()):
            groups = collections.defaultdict(list)
            for instance in layout.cell(index).each_inst():
                groups[instance.cell_index].append(instance)
            for child, instances in groups.items():
                keys = sorted(placement_key(instance) for instance in instances)
                self.children[index][child] = digest(keys)
                if index == top.cell_index():
                    self.top_placements[child] = instances
        self.digests = {}

    def digest(self, index, layer):
        key = (index, layer)
        if key not in self.digests:
            cell = self.layout.cell(index)
            lines = sorted(shape_key(shape) for shape in cell.shapes(layer).each())
            for child, placements in sorted(self.children[index].items(),
                                            key=lambda item: self.layout.cell(item[0]).name):
                child_cell = self.layout.cell(child)
                if not child_cell.bbox_per_layer(layer).empty():
                    lines.append(f"I {child_cell.name} {placements} {self.digest(child, layer)}")
            self.digests[key] = digest(lines)
        return self.digests[key]

    def top_children(self, layer):
        return {self.layout.cell(child).name: child for child in self.top_placements
                if not self.layout.cell(child).bbox_per_layer(layer).empty()}


# ------------------------------------------------------------------------------
# Where two layers can differ
# ------------------------------------------------------------------------------

def counted(items):
    table = collections.defaultdict(list)
    for key, box in items:
        table[key].append(box)
    return table


def one_sided(first, second):
    boxes = []
    for key, found in first.items():
        extra = len(found) - len(second.get(key, ()))
        boxes.extend(found[:max(0, extra)])
    return boxes


def changed_boxes(before, after, layer_before, layer_after):
    """Boxes, in the top cell, that hold every difference of the layer."""
    children_before = before.top_children(layer_before)
    children_after = after.top_children(layer_after)

    # Local shapes of the top cell
    shapes = []
    for tree, layer in ((before, layer_before), (after, layer_after)):
        shapes.append(counted((shape_key(shape), shape.bbox()) for shape in tree.top.shapes(layer).each()))
    boxes = one_sided(shapes[0], shapes[1]) + one_sided(shapes[1], shapes[0])

    # Placements of the cells that draw on the layer, all of them where the
    # cell itself differs
    for name in set(children_before) | set(children_after):
        placed = []
        for tree, children, layer in ((before, children_before, layer_before), (after, children_after, layer_after)):
            if name in children:
                instances = tree.top_placements[children[name]]
                placed.append(counted((placement_key(instance), instance.bbox(layer)) for instance in instances))
            else:
                placed.append({})
        if name in children_before and name in children_after and \
                before.digest(children_before[name], layer_before) != after.digest(children_after[name], layer_after):
            boxes += [box for found in placed for group in found.values() for box in group]
        else:
            boxes += one_sided(placed[0], placed[1]) + one_sided(placed[1], placed[0])
    return boxes


# ------------------------------------------------------------------------------
# Geometry and labels
# ------------------------------------------------------------------------------

def xor_region(before, after, layer_before, layer_after, clip, threads, tile):
    processor = db.TilingProcessor()
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.dbu = before.layout.dbu
    processor.input("before", before.layout, before.top.cell_index(), layer_before)
    processor.input("after", after.layout, after.top.cell_index(), layer_after)
    processor.input("clip", clip)
    result = db.Region()
    processor.output("result", result)
    # _output clips to the tile; _tile itself is nil when one tile covers
    # the frame, so it is not used
    processor.queue("clip.is_empty ? 0 : _output(result, (before ^ after) & clip)")
    processor.execute("layer comparison")
    result.merge()
    return result


def labels(tree, layer, clip):
    # Labels are searched in touching mode, since a point never overlaps
    if clip is None:
        shapes = db.RecursiveShapeIterator(tree.layout, tree.top, layer)
    else:
        shapes = db.RecursiveShapeIterator(tree.layout, tree.top, layer, clip, False)
    shapes.shape_flags = db.Shapes.STexts
    # A label counts by its string and place, once, as LVS reads it. Its
    # orientation, size and repeats draw no mask, and OASIS keeps none of
    # them.
    found = set()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add(f"{text.string} {text.trans.disp}")
        shapes.next()
    return found


def compare_layer(before, after, pair, flat, threads, tile):
    layer_before = before.layout.layer(*pair)
    layer_after = after.layout.layer(*pair)
    if not flat and before.digest(before.top.cell_index(), layer_before) == \
            after.digest(after.top.cell_index(), layer_after):
        return 0.0, 0, 0, "digest"

    # Digests that differ with no item to show for it are compared whole
    boxes = [] if flat else changed_boxes(before, after, layer_before, layer_after)
    if not boxes:
        frame = before.top.bbox() + after.top.bbox()
        clip = db.Region(frame.enlarged(1, 1))
        text_clip = None
        scope = "whole"
    else:
        clip = db.Region()
        for box in boxes:
            clip.insert(box.enlarged(1, 1))
        clip.merge()
        text_clip = clip
        scope = f"{len(boxes)} items"

    difference = xor_region(before, after, layer_before, layer_after, clip, threads, tile)
    texts_before = labels(before, layer_before, text_clip)
    texts_after = labels(after, layer_after, text_clip)
    changed_texts = len(texts_before ^ texts_after)
    area = difference.area() * before.layout.dbu ** 2
    return area, difference.count(), changed_texts, scope


# ------------------------------------------------------------------------------
# Library cells
# ------------------------------------------------------------------------------

def library_roots(layout, top, own):
    names = set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in own):
            names.add(name)
    return names


def compare_library(before, after, own, rules):
    # Equal layer tables, so a layer that one file lists but no cell uses is
    # no difference
    for source, target in ((before.layout, after.layout), (after.layout, before.layout)):
        for index in source.layer_indexes():
            target.layer(source.get_info(index))

    names_before = library_roots(before.layout, before.top, own)
    names_after = library_roots(after.layout, after.top, own)
    misses = [f"MISS cell {name}: only in the before file" for name in sorted(names_before - names_after)]
    misses += [f"MISS cell {name}: only in the after file" for name in sorted(names_after - names_before)]

    current = {}

    def begin_cell(cell_a, cell_b):
        current["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        current["layer"] = (info.layer, info.datatype)

    def note_shape(shape, properties):
        layer = current.get("layer")
        where = f"{rules.name(layer)} {layer[0]}/{layer[1]}" if layer else "shapes"
        current["found"].add((current.get("cell", "?"), where))

    def note_instance(instance, properties):
        current["found"].add((current.get("cell", "?"), "placements"))

    def note_cell(cell):
        current["found"].add((cell.name, "the cell itself"))

    # Shapes are compared as polygons, arrays placement by placement, a
    # repeated shape counts once, and labels without orientation, font and
    # alignment. Label size still counts.
    flags = (db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextDetails
             | db.LayoutDiff.NoTextOrientation | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.IgnoreDuplicates | db.LayoutDiff.Verbose)
    compared = 0
    for name in sorted(names_before & names_after):
        diff = db.LayoutDiff()
        diff.on_begin_cell = begin_cell
        diff.on_begin_layer = begin_layer
        for event in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            setattr(diff, f"on_{event}_in_a_only", note_shape)
            setattr(diff, f"on_{event}_in_b_only", note_shape)
        diff.on_instance_in_a_only = note_instance
        diff.on_instance_in_b_only = note_instance
        diff.on_cell_in_a_only = note_cell
        diff.on_cell_in_b_only = note_cell
        current.clear()
        current["found"] = set()
        same = diff.compare(before.layout.cell(name), after.layout.cell(name), flags)
        compared += 1
        if not same:
            places = sorted(current["found"]) or [(name, "cell contents")]
            misses.append(f"MISS cell {name}: differs in " + ", ".join(f"{cell} on {where}" for cell, where in places))
    return compared, misses


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def run(options):
    start = time.time()
    pdk = os.environ.get("PDK_ROOT")
    properties = options.layer_properties or (os.path.join(pdk, LAYER_PROPERTIES) if pdk else None)
    if not properties:
        raise CannotRun("PDK_ROOT is not set and no --layer-properties given")
    rules = Rules(*read_layer_names(properties), options.allow)

    layouts = {}
    for role, path in (("before", options.before), ("after", options.after)):
        layouts[role] = read_layout(path, options.top, role)
    (layout_before, top_before), (layout_after, top_after) = layouts["before"], layouts["after"]
    if abs(layout_before.dbu - layout_after.dbu) > 1e-9:
        raise CannotRun(f"database units differ ({layout_before.dbu} and {layout_after.dbu} um)")
    read_seconds = time.time() - start

    tops = [sorted(cell.name for cell in layout.top_cells()) for layout in (layout_before, layout_after)]
    top_misses = [] if tops[0] == tops[1] else [f"MISS top cells: {' '.join(tops[0])} before, {' '.join(tops[1])} after"]

    # Layer table
    pairs = sorted(used_pairs(layout_before, top_before) | used_pairs(layout_after, top_after))
    before = Tree(layout_before, top_before)
    after = Tree(layout_after, top_after)
    rows, changed, fixed_changed = [], [], []
    for pair in pairs:
        area, polygons, texts, scope = compare_layer(before, after, pair, options.flat, options.threads, options.tile)
        allowed = rules.allowed(pair)
        differs = polygons > 0 or texts > 0
        result = "same"
        if differs:
            changed.append(pair)
            result = "changed" if allowed else "FAIL"
            if not allowed:
                fixed_changed.append(pair)
        rows.append("%-20s %-8s %-8s %14.3f %9d %7d  %-8s %s"
                    % (rules.name(pair), "%d/%d" % pair, "allowed" if allowed else "fixed",
                       area, polygons, texts, result, scope))
    layer_seconds = time.time() - start - read_seconds

    # Library cells
    compared, cell_misses = compare_library(before, after, options.own_cells, rules)
    cell_line = f"library cells: {compared} compared, {len(cell_misses)} differ"
    cell_seconds = time.time() - start - read_seconds - layer_seconds

    failed = bool(fixed_changed or cell_misses or top_misses)
    allowed_text = ", ".join(options.allow)
    header = [f"before  {os.path.abspath(options.before)}",
              f"after   {os.path.abspath(options.after)}",
              f"top     {options.top}",
              f"allowed {allowed_text}",
              f"layers  {properties}",
              f"mode    {'flat' if options.flat else 'hierarchical, flat where the digests differ'}",
              ""]
    table = ["%-20s %-8s %-8s %14s %9s %7s  %-8s %s"
             % ("layer", "pair", "rule", "change (um2)", "polygons", "texts", "result", "compared")] + rows
    times = (f"seconds: read {read_seconds:.1f}, layers {layer_seconds:.1f}, cells {cell_seconds:.1f}, "
             f"total {time.time() - start:.1f}")
    verdict = (f"gds layers: {len(pairs)} layers, {len(changed)} changed, {len(fixed_changed)} outside the allowed set, "
               f"{len(cell_misses)} library cells differ: {'FAIL' if failed else 'PASS'}")
    misses = top_misses + [f"MISS layer {rules.name(pair)} {pair[0]}/{pair[1]}: changed" for pair in fixed_changed]
    misses += cell_misses
    with open(options.report, "w") as stream:
        stream.write("\n".join(header + table + ["", cell_line] + misses + ["", times, verdict]) + "\n")
    for row in [table[0]] + [row for row in rows if "  same " not in row]:
        print(row)
    print(cell_line)
    print("\n".join(misses[:40]))
    if len(misses) > 40:
        print(f"... {len(misses) - 40} more in {options.report}")
    print(times)
    print(verdict)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--allow", nargs="+", default=METAL_ONLY,
                        help="layers that may change: a kit layer name takes every datatype of it, "
                             "a name with its purpose (Metal1.filler) that pair alone")
    parser.add_argument("--own-cells", nargs="+", default=OWN_CELLS,
                        help="name patterns of cells that the GDS recipe writes")
    parser.add_argument("--layer-properties", help="the kit's layer properties file (.lyp)")
    parser.add_argument("--flat", action="store_true", help="compare every layer flat, without the digests")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--tile", type=float, default=500.0, help="tile edge, um")
    options = parser.parse_args()
    try:
        status = run(options)
    except Exception as error:
        # A crash is reported like an unreadable input, never as a pass
        if not isinstance(error, CannotRun):
            traceback.print_exc()
        line = f"gds layers: cannot run: {error}: FAIL"
        try:
            with open(options.report, "w") as stream:
                stream.write(line + "\n")
        except OSError:
            pass
        print(line)
        status = 2
    sys.exit(status)


if __name__ == "__main__":
    main()
