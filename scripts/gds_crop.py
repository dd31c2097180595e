#!/usr/bin/env python3
# ============================================================================
# gds_crop.py : picture of a window of a GDS on chosen layers
# ============================================================================
"""Draws the window X0 Y0 X1 Y1 (um) of a GDS's top cell, flat, with the
named layers in the kit's colours and every other layer hidden, and writes
a PNG."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-properties", required=True, help="the kit's .lyp")
    parser.add_argument("--layers", nargs="+", required=True,
                        help="names as the .lyp gives them: a layer's drawing, or NAME.PURPOSE such as Activ.filler")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=1000, help="pixels")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(options.gds, True)
    view.load_layer_props(options.layer_properties)
    view.max_hier()
    shown = 0
    found = set()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        wanted = [name if "." in name else "%s.drawing" % name for name in options.layers]
        visible = node.name in wanted
        node.visible = visible
        if visible:
            shown += 1
            found.add(options.layers[wanted.index(node.name)])
        view.set_layer_properties(iterator, node)
        iterator.next()
    missing = set(options.layers) - found
    if missing:
        sys.exit("layers not in the layer properties: %s" % " ".join(sorted(missing)))

    x0, y0, x1, y1 = options.window
    height = int(options.width * (y1 - y0) / (x1 - x0))
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(options.out, options.width, height)
    print("gds_crop: %d layers of %s, window %.1f %.1f %.1f %.1f um, %s" % (shown, options.gds, x0, y0, x1, y1, options.out))


if __name__ == "__main__":
    main()
