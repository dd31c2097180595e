#!/usr/bin/env python3
# ==============================================================================
# fill.py : tiled dummy fill of the merged GDS
# ==============================================================================

import argparse
import multiprocessing
import os
import re
import sys
import tempfile
import time

import klayout.db as db

STD_CELL_HEIGHT = 3780
SEAL_MARGIN = 5.0

# ------------------------------------------------------------------------------
# Fill patterns
# ------------------------------------------------------------------------------

# name, drawn layer, shape (w h), pitch (x y), spacing to drawn shapes of the
# layer, to hard cells and between passes, second pass shape and pitch.
# Metal1 and Metal2 fill sit at the PDK's least spacing (0.6 um between fill,
# 0.42 um to drawn metal), since the routing leaves Metal2 under its 35% global
# density otherwise; Metal2 shapes stand upright, along its tracks.
# Activ and GatPoly fill share one 4.6 x 5.4 um lattice, each shape at its own
# place in the lattice cell (FRONT_END_AT): a GatPoly bar lies 0.3 um above
# each Activ square and 0.3 um below the next, so no GatPoly fill crosses or
# touches Activ fill (GFil.j asks 0.18 um of GatPoly fill beyond Activ fill
# wherever they overlap), and the bars keep 0.9 um between them (GFil.c).
PATTERNS = [
    # name        layer   shape        pitch        space  hard   second      second pitch
    ("Activ",     1,      (3.4, 3.4),  (4.6, 5.4),  0.42,  1.1,   None,       None),
    ("GatPoly",   5,      (3.7, 1.4),  (4.6, 5.4),  1.1,   1.1,   None,       None),
    ("Metal1",    8,      (5.0, 2.0),  (5.6, 2.6),  0.42,  1.0,   (2.0, 2.0), (2.6, 2.6)),
    ("Metal2",    10,     (2.0, 5.0),  (2.6, 5.6),  0.42,  1.0,   (2.0, 2.0), (2.6, 2.6)),
    ("Metal3",    30,     (2.0, 5.0),  (3.2, 6.2),  0.5,   1.0,   (2.0, 2.0), (3.2, 3.2)),
    ("Metal4",    50,     (5.0, 2.0),  (6.2, 3.2),  0.5,   1.0,   (2.0, 2.0), (3.2, 3.2)),
    ("Metal5",    67,     (2.0, 5.0),  (3.2, 6.2),  0.5,   1.0,   (2.0, 2.0), (3.2, 3.2)),
    ("TopMetal1", 126,    (5.0, 10.0), (8.05, 13.05), 3.05, 3.05, None,       None),
    ("TopMetal2", 134,    (5.0, 10.0), (8.05, 13.05), 3.05, 3.05, None,       None),
]
FRONT_END = ("Activ", "GatPoly")
FRONT_END_AT = {"Activ": (0.15, 0.0), "GatPoly": (0.0, 3.7)}
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
PASSIV = (9, 0)
EDGE_SEAL = (39, 0)

# Front-end fill keeps clear of these drawn layers in the top cell too
FRONT_END_CLEAR = [(1, 0), (5, 0), (6, 0), (31, 0), (32, 0), (46, 21), (26, 0)]


def rows_from_def(path):
    boxes = []
    pattern = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                x, y, count, step = (int(value) for value in match.groups())
                boxes.append(db.Box(x, y, x + count * step, y + STD_CELL_HEIGHT))
            elif line.startswith("ROW "):
                sys.exit(f"ERROR: row not understood: {line.strip()}")
    return boxes


# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

def classify(layout, top):
    # Standard cells are filled over in metal; every other cell (SRAM, pad,
    # bond pad, corner) keeps its whole outline clear on each layer it draws
    boundary = layout.find_layer(189, 4)
    hard = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        outline = cell.bbox_per_layer(boundary) if boundary is not None else cell.bbox()
        if outline.empty():
            outline = cell.bbox()
        if outline.height() != STD_CELL_HEIGHT and cell.name != "sealring" and not cell.name.startswith("VIA_"):
            hard.add(index)
    return hard


def static_keepout(layout, top, pattern, hard, rows, inside):
    name, number, _, _, _, hard_space, _, _ = pattern
    dbu = layout.dbu
    keepout = db.Region()
    passiv = layout.find_layer(*PASSIV)
    drawn = layout.find_layer(number, 0)
    for instance in top.each_inst():
        index = instance.cell.cell_index()
        if index not in hard:
            if name in FRONT_END and not instance.cell.name.startswith("VIA_") and instance.cell.name != "sealring":
                keepout.insert(instance.bbox())
            continue
        draws = drawn is not None and not instance.cell.bbox_per_layer(drawn).empty()
        pad = passiv is not None and not instance.cell.bbox_per_layer(passiv).empty()
        if name in FRONT_END or draws or pad:
            keepout.insert(instance.bbox())
    if name in FRONT_END:
        for box in rows:
            keepout.insert(box)
    keepout.size(int(round(hard_space / dbu)))
    for datatype in (NOFILL_DATATYPE, SLIT_DATATYPE):
        index = layout.find_layer(number, datatype)
        if index is not None:
            keepout.insert(top.begin_shapes_rec(index))
    index = layout.find_layer(*NO_METAL_FILL)
    if index is not None and name not in FRONT_END:
        keepout.insert(top.begin_shapes_rec(index))
    keepout.merge()
    return inside - keepout


def drawn_near(layout, top, pattern, skipped, box):
    # Front-end fill sees only the top cell, since every cell outline is kept
    # clear; it keeps 1.1 um from all front-end layers (AFil.c, GFil.d)
    name, number, _, _, space, _, _, _ = pattern
    front_end = name in FRONT_END
    layers = FRONT_END_CLEAR if front_end else [(number, 0), (number, 2), TRANS]
    search = box.enlarged(int(round((space + 5) / layout.dbu)))
    region = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index, search, False)
        shapes.unselect_cells(skipped)
        if front_end:
            shapes.max_depth = 0
        clearance = 1.1 if front_end else 1.0 if (number, datatype) == TRANS else space
        region += db.Region(shapes).sized(int(round(clearance / layout.dbu)))
    return region


# ------------------------------------------------------------------------------
# Fill one layer
# ------------------------------------------------------------------------------

def fill_layer(layout, top, pattern, hard, rows, inside, tile_um):
    name, number, shape, pitch, space, _, second, second_pitch = pattern
    dbu = layout.dbu
    start = time.time()
    fill_layer_index = layout.layer(number, FILL_DATATYPE)

    def fill_cell(size, label):
        cell = layout.create_cell(f"bdp_fill_{name}_{label}")
        cell.shapes(fill_layer_index).insert(db.Box(0, 0, int(round(size[0] / dbu)), int(round(size[1] / dbu))))
        return cell

    first_cell = fill_cell(shape, "a")
    first_box = first_cell.bbox()
    step_x = int(round(pitch[0] / dbu))
    step_y = int(round(pitch[1] / dbu))
    second_cell = fill_cell(second, "b") if second else None
    margin = int(round(space / dbu))

    allowed = static_keepout(layout, top, pattern, hard, rows, inside)

    # Hard cells are kept clear whole, and the seal ring by the allowed area
    skipped = list(hard)
    if layout.cell("sealring") is not None:
        skipped.append(layout.cell("sealring").cell_index())

    # Tiles are whole multiples of the pitch from one origin, and a shape's
    # place in its lattice cell keeps it inside the cell, so no shape of the
    # first pass straddles a tile edge; the second pass stays one spacing
    # inside its tile
    at = FRONT_END_AT.get(name, (0.0, 0.0))
    origin = db.Point(int(round(at[0] / dbu)), int(round(at[1] / dbu)))
    tile_x = step_x * max(1, int(tile_um / pitch[0]))
    tile_y = step_y * max(1, int(tile_um / pitch[1]))
    extent = inside.bbox()
    y = (extent.bottom // step_y) * step_y
    while y < extent.top:
        x = (extent.left // step_x) * step_x
        while x < extent.right:
            tile = db.Box(x, y, x + tile_x, y + tile_y)
            region = allowed & db.Region(tile)
            if not region.is_empty():
                region -= drawn_near(layout, top, pattern, skipped, tile)
            if not region.is_empty():
                remaining = db.Region()
                top.fill_region(region, first_cell.cell_index(), first_box,
                                db.Vector(step_x, 0), db.Vector(0, step_y), origin,
                                remaining if second_cell else None,
                                db.Vector(margin, margin), None, db.Box())
                if second_cell and not remaining.is_empty():
                    remaining &= db.Region(tile.enlarged(-margin))
                    top.fill_region(remaining, second_cell.cell_index(), second_cell.bbox(),
                                    db.Vector(int(round(second_pitch[0] / dbu)), 0),
                                    db.Vector(0, int(round(second_pitch[1] / dbu))), origin,
                                    None, db.Vector(0, 0), None, db.Box())
            x += tile_x
        y += tile_y
    count = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith(f"bdp_fill_{name}_"):
            count += instance.size()
    print(f"{name:10s} {count:9d} fill shapes  {time.time() - start:6.0f} s", flush=True)


def fill_worker(arguments):
    input_path, top_name, names, rows, output_path, tile_um = arguments
    layout = db.Layout()
    layout.read(input_path)
    top = layout.cell(top_name)
    hard = classify(layout, top)
    seal = layout.find_layer(*EDGE_SEAL)
    if seal is None:
        sys.exit("ERROR: no seal ring (EdgeSeal) in the layout")
    ring = db.Region(top.begin_shapes_rec(seal))
    ring.merge()
    inside = ring.holes().sized(-int(round(SEAL_MARGIN / layout.dbu)))
    if inside.is_empty():
        sys.exit("ERROR: the seal ring encloses no area")

    # Fill cells and their instances are written alone, and joined later
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(top_name)
    before = set(index for index in range(layout.cells()))
    for pattern in PATTERNS:
        if pattern[0] in names:
            fill_layer(layout, top, pattern, hard, rows, inside, tile_um)
    for instance in top.each_inst():
        index = instance.cell.cell_index()
        if index in before:
            continue
        name = instance.cell.name
        target = output.cell(name) or output.create_cell(name)
        if target.is_empty():
            target.copy_shapes(instance.cell)
        array = instance.cell_inst.dup()
        array.cell_index = target.cell_index()
        output_top.insert(array)
    output.write(output_path)
    return output_path


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", help="rows of this DEF stay clear of front-end fill")
    parser.add_argument("--layers", nargs="+", default=[pattern[0] for pattern in PATTERNS])
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--tile", type=float, default=100.0, help="tile edge, um")
    args = parser.parse_args()

    start = time.time()
    unknown = set(args.layers) - {pattern[0] for pattern in PATTERNS}
    if unknown:
        sys.exit(f"ERROR: no fill pattern for {' '.join(sorted(unknown))}")
    rows = rows_from_def(args.def_path) if args.def_path else []
    if args.def_path and not rows:
        sys.exit(f"ERROR: no rows in {args.def_path}")

    # Layers are dealt round the workers, one process each
    groups = [[] for _ in range(max(1, args.threads))]
    for index, name in enumerate(args.layers):
        groups[index % len(groups)].append(name)
    groups = [group for group in groups if group]
    folder = tempfile.mkdtemp(prefix="fill.", dir=os.path.dirname(os.path.abspath(args.output)))
    jobs = [(args.input, args.top, group, rows, os.path.join(folder, f"part{index}.gds"), args.tile)
            for index, group in enumerate(groups)]
    with multiprocessing.get_context("fork").Pool(len(jobs)) as pool:
        parts = pool.map(fill_worker, jobs)

    layout = db.Layout()
    layout.read(args.input)
    for part in parts:
        layout.read(part)
        os.remove(part)
    os.rmdir(folder)
    if len(layout.top_cells()) != 1 or layout.top_cell().name != args.top:
        sys.exit(f"ERROR: filled layout has top cells {[cell.name for cell in layout.top_cells()]}")
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.output, options)
    print(f"fill: {time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
