#!/usr/bin/env python3
# ============================================================================
# gds_layers_bad.py : planted layer changes against the GDS comparison
# ============================================================================
"""Usage: gds_layers_bad.py GDS TOP OUT_DIR

Writes copies of GDS into OUT_DIR with one planted change each, compares
each with GDS by scripts/gds_layers.py and prints one line per copy. A
copy changed outside Metal1 to Metal4 and Via1 to Via3, or inside a
library cell, must fail on that layer or cell alone, a missing copy must
stop the check, and the copy with a Metal2 box must pass. Exits 0 only
when every copy gets its expected verdict."""

import os
import re
import subprocess
import sys
import time

import klayout.db as db

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "gds_layers.py")

# Planted boxes are 0.4 um squares, 0.160 um2
HALF = 200
BOX_AREA = 0.16
OWN_CELLS = ("VIA_", "bdp_fill_")
UNKNOWN_LAYER = (255, 0)


# ------------------------------------------------------------------------------
# Planting
# ------------------------------------------------------------------------------

def free_box(layout, cell, layer, start):
    # A spot at least 0.25 um from every shape of the layer, searched in
    # windows that grow from the start box
    index = layout.layer(*layer)
    for grow in (0, 50000, 200000, 800000, 3200000):
        window = start.enlarged(grow, grow)
        drawn = db.Region(db.RecursiveShapeIterator(layout, cell, index, window, True))
        free = (db.Region(window) - drawn).sized(-(HALF + 50))
        for polygon in free.each():
            point = polygon.bbox().center() if polygon.is_box() else next(polygon.each_point_hull())
            return db.Box(point.x - HALF, point.y - HALF, point.x + HALF, point.y + HALF)
    sys.exit(f"no free spot on {layer[0]}/{layer[1]} in {cell.name}")


def add_box(layout, top, layer):
    center = top.bbox().center()
    box = free_box(layout, top, layer, db.Box(center, center))
    top.shapes(layout.layer(*layer)).insert(box)
    return f"box {box}", [("layer", "%d/%d" % layer)]


def remove_via(layout, top, layer):
    # One placement of a via cell is drawn into the top cell without one cut,
    # so exactly one Via4 shape goes
    index = layout.find_layer(*layer)
    for instance in top.each_inst():
        cell = instance.cell
        if instance.is_regular_array() or cell.child_cells() or cell.shapes(index).is_empty():
            continue
        if not cell.name.startswith(OWN_CELLS[0]):
            continue
        trans = instance.cplx_trans
        skipped = None
        for layer_index in layout.layer_indexes():
            for shape in cell.shapes(layer_index).each():
                if layer_index == index and skipped is None:
                    skipped = shape.bbox().transformed(trans)
                    continue
                top.shapes(layer_index).insert(shape, trans)
        instance.delete()
        return f"cut {skipped} of {cell.name}", [("layer", "%d/%d" % layer)]
    sys.exit(f"no single via cell with {layer[0]}/{layer[1]} in {top.name}")


def rename_label(layout, top, layer):
    index = layout.find_layer(*layer)
    for shape in (top.shapes(index).each() if index is not None else ()):
        if shape.is_text():
            old = shape.text_string
            shape.text_string = old + "_planted"
            return f"label {old} at {shape.text_pos} renamed", [("layer", "%d/%d" % layer)]
    sys.exit(f"no label on {layer[0]}/{layer[1]} in {top.name}")


def rename_cell_label(layout, top, layer):
    # The leftmost label of a library cell, which lies on the edge of the
    # cell's extent on that layer, fails both on its layer and as a changed
    # cell
    index = layout.find_layer(*layer)
    for child in sorted(top.each_child_cell(), key=lambda item: layout.cell(item).name):
        cell = layout.cell(child)
        if cell.name.startswith(OWN_CELLS) or index is None:
            continue
        texts = [shape for shape in cell.shapes(index).each() if shape.is_text()]
        if texts:
            shape = min(texts, key=lambda item: (item.text_pos.x, item.text_pos.y))
            old = shape.text_string
            shape.text_string = old + "_planted"
            return (f"label {old} at {shape.text_pos} in {cell.name} renamed",
                    [("layer", "%d/%d" % layer), ("cell", cell.name)])
    sys.exit(f"no library cell with a label on {layer[0]}/{layer[1]} in {top.name}")


def library_box(layout, top, layer):
    # The small library cell with the fewest placements, to keep the
    # comparison short
    index = layout.find_layer(*layer)
    limit = top.bbox().area() / 10000
    counts = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith(OWN_CELLS) or cell.bbox_per_layer(index).empty() or cell.bbox().area() > limit:
            continue
        counts[cell.name] = counts.get(cell.name, 0) + instance.size()
    if not counts:
        sys.exit(f"no library cell with {layer[0]}/{layer[1]} in {top.name}")
    name = min(sorted(counts), key=lambda item: counts[item])
    cell = layout.cell(name)
    box = free_box(layout, cell, layer, cell.bbox())
    cell.shapes(index).insert(box)
    return f"box {box} on {layer[0]}/{layer[1]} in {name} ({counts[name]} placements)", [("cell", name)]


# name, change, layer, exit status expected
CASES = [
    ("metal5_box",          add_box,           (67, 0),       1),
    ("topmetal1_fill_box",  add_box,           (126, 22),     1),
    ("activ_box",           add_box,           (1, 0),        1),
    ("via4_removed",        remove_via,        (66, 0),       1),
    ("topmetal2_label",     rename_label,      (134, 25),     1),
    ("pad_label",           rename_cell_label, (134, 25),     1),
    ("unknown_layer_box",   add_box,           UNKNOWN_LAYER, 1),
    ("library_cell_metal1", library_box,       (8, 0),        1),
    ("missing_file",        None,              None,          2),
    ("metal2_box",          add_box,           (10, 0),       0),
]


# ------------------------------------------------------------------------------
# Judging
# ------------------------------------------------------------------------------

def judge(expected_status, targets, status, report):
    lines = open(report).read().splitlines() if os.path.isfile(report) else []
    verdict = lines[-1] if lines else ""
    misses = [line for line in lines if line.startswith("MISS ")]
    rows = {}
    for line in lines:
        fields = line.split()
        if len(fields) >= 8 and re.match(r"^\d+/\d+$", fields[1]):
            rows[fields[1]] = fields
    if status != expected_status:
        return False, f"exit {status}, expected {expected_status}; {verdict}"
    if expected_status == 2:
        return verdict.endswith(": FAIL") and "cannot run" in verdict, verdict

    shown = []
    for kind, name in targets:
        if kind == "layer":
            row = rows.get(name)
            shown.append(f"{name} {' '.join(row[3:7])}" if row else f"{name} not in the table")
    if expected_status == 0:
        row = rows.get(targets[0][1])
        good = verdict.endswith(": PASS") and not misses and row is not None and row[6] == "changed" \
            and abs(float(row[3]) - BOX_AREA) < 0.001
        return good, "; ".join(shown + [verdict])

    # Exactly one MISS line for each target and none other
    good = verdict.endswith(": FAIL") and len(misses) == len(targets)
    for kind, name in targets:
        if kind == "layer":
            row = rows.get(name)
            good = good and row is not None and row[6] == "FAIL" \
                and any(line.startswith("MISS layer ") and line.split()[3] == name + ":" for line in misses)
        else:
            good = good and any(line.startswith(f"MISS cell {name}:") for line in misses)
    return good, "; ".join(shown + misses)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, top_name, folder = sys.argv[1:]
    if not os.path.isfile(source):
        sys.exit(f"no GDS {source}")
    os.makedirs(folder, exist_ok=True)
    options = db.SaveLayoutOptions()
    options.write_context_info = False

    failures = 0
    for name, change, layer, expected_status in CASES:
        start = time.time()
        copy = os.path.join(folder, name + ".gds")
        report = os.path.join(folder, name + ".rpt")
        for stale in (copy, report):
            if os.path.exists(stale):
                os.remove(stale)
        if change is None:
            planted, targets = "after file missing", []
        else:
            layout = db.Layout()
            layout.read(source)
            planted, targets = change(layout, layout.cell(top_name), layer)
            layout.write(copy, options)
        with open(os.path.join(folder, name + ".out"), "w") as output:
            status = subprocess.call([sys.executable, CHECK, "--before", source, "--after", copy,
                                      "--top", top_name, "--report", report], stdout=output, stderr=subprocess.STDOUT)
        good, detail = judge(expected_status, targets, status, report)
        if os.path.exists(copy):
            os.remove(copy)
        if not good:
            failures += 1
        print(f"{'ok  ' if good else 'MISS'} {name:20s} {time.time() - start:5.0f} s  {planted}: {detail}", flush=True)

    print(f"gds layers bad cases: {len(CASES) - failures} of {len(CASES)} as expected: "
          f"{'PASS' if failures == 0 else 'FAIL'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
