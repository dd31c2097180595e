#!/usr/bin/env python3
# ============================================================================
# gds_layers_sample.py : small layout of kit cells for the GDS comparison
# ============================================================================
"""Usage: gds_layers_sample.py OUT.gds TOP

Writes a 400 um square layout named TOP with the parts of the chip's GDS
that the planted-fault case of scripts/gds_layers.py needs: standard cells
and an input pad from the kit, routed vias and fill cells named as the GDS
recipe names them, wires on every metal and pin labels."""

import os
import sys

import klayout.db as db

KIT = "ihp-sg13g2/libs.ref"
STD_CELLS = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_buf_4", "sg13g2_dfrbp_1", "sg13g2_fill_2"]
PAD = "sg13g2_IOPadIn"
ROW_HEIGHT = 3780
SIZE = 400000

# layer, datatype
METAL1, METAL2, METAL3, METAL4, METAL5 = (8, 0), (10, 0), (30, 0), (50, 0), (67, 0)
TOP_METAL1, TOP_METAL2 = (126, 0), (134, 0)
VIA1, VIA4 = (19, 0), (66, 0)
METAL1_TEXT, TOP_METAL2_TEXT = (8, 25), (134, 25)
BOUNDARY = (189, 4)


def copy_cell(target, source_path, name):
    source = db.Layout()
    source.read(source_path)
    found = source.cell(name)
    if found is None:
        sys.exit(f"no cell {name} in {source_path}")
    cell = target.create_cell(name)
    cell.copy_tree(found)
    return cell


def box_cell(layout, name, boxes):
    cell = layout.create_cell(name)
    for layer, box in boxes:
        cell.shapes(layout.layer(*layer)).insert(box)
    return cell


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, top_name = sys.argv[1:]
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("PDK_ROOT is not set")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    top.shapes(layout.layer(*BOUNDARY)).insert(db.Box(0, 0, SIZE, SIZE))

    # Kit cells: two rows of standard cells and one pad
    std_path = os.path.join(pdk, KIT, "sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    cells = [copy_cell(layout, std_path, name) for name in STD_CELLS]
    for row in range(2):
        x = 150000
        y = 150000 + row * ROW_HEIGHT
        trans = db.Trans(0, row == 1, 0, ROW_HEIGHT * row)
        for cell in cells * 4:
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, y) * trans))
            x += cell.bbox().width() - 480
    pad = copy_cell(layout, os.path.join(pdk, KIT, "sg13g2_io/gds/sg13g2_io.gds"), PAD)
    top.insert(db.CellInstArray(pad.cell_index(), db.Trans(db.Trans.R0, 20000, 0)))

    # Routed vias as the GDS recipe names them
    via4 = box_cell(layout, "VIA_Via4_XY", [(METAL4, db.Box(-250, -250, 250, 250)),
                                           (VIA4, db.Box(-95, -95, 95, 95)),
                                           (METAL5, db.Box(-250, -250, 250, 250))])
    via1 = box_cell(layout, "VIA_Via1_YX", [(METAL1, db.Box(-155, -100, 155, 100)),
                                           (VIA1, db.Box(-95, -95, 95, 95)),
                                           (METAL2, db.Box(-100, -155, 100, 155))])
    for x in (180000, 190000, 200000):
        top.insert(db.CellInstArray(via4.cell_index(), db.Trans(x, 250000)))
        top.insert(db.CellInstArray(via1.cell_index(), db.Trans(x, 160000)))

    # Wires
    wires = [(METAL1, db.Box(160000, 159900, 210000, 160100)),
             (METAL2, db.Box(179900, 155000, 180100, 250000)),
             (METAL3, db.Box(170000, 199800, 230000, 200200)),
             (METAL4, db.Box(175000, 249750, 205000, 250250)),
             (METAL5, db.Box(199750, 240000, 200250, 300000)),
             (TOP_METAL1, db.Box(100000, 320000, 300000, 322000)),
             (TOP_METAL2, db.Box(20000, 340000, 380000, 350000))]
    for layer, box in wires:
        top.shapes(layout.layer(*layer)).insert(box)
    top.shapes(layout.layer(*TOP_METAL2_TEXT)).insert(db.Text("VDD", db.Trans(200000, 345000)))
    top.shapes(layout.layer(*TOP_METAL2_TEXT)).insert(db.Text("VSS", db.Trans(60000, 90000)))
    top.shapes(layout.layer(*METAL1_TEXT)).insert(db.Text("data_in", db.Trans(160000, 160000)))

    # Fill arrays, away from the center where the planted boxes go
    fills = [("bdp_fill_Activ_a", (1, 22), db.Box(0, 0, 3400, 3400), 4600, 4800, 300000),
             ("bdp_fill_Metal2_a", (10, 22), db.Box(0, 0, 2000, 5000), 2600, 5600, 300000),
             ("bdp_fill_TopMetal1_a", (126, 22), db.Box(0, 0, 5000, 10000), 8050, 13050, 260000)]
    for name, layer, box, step_x, step_y, start in fills:
        cell = box_cell(layout, name, [(layer, box)])
        columns = (SIZE - 10000 - start) // step_x
        rows = (SIZE - 10000 - start) // step_y
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(start, start),
                                    db.Vector(step_x, 0), db.Vector(0, step_y), columns, rows))

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(path, options)
    print(f"{path}: {layout.cells()} cells, {top.child_instances()} placements in {top_name}")


if __name__ == "__main__":
    main()
