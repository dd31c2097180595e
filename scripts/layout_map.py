#!/usr/bin/env python3
# ============================================================================
# layout_map.py : PNG of a routed DEF with its clock tree drawn over it
# ============================================================================
"""Usage: layout_map.py --def DEF --out PNG [--um-per-pixel U] [--signals]
                     [--mark PATTERN ...] [--highlight NETS_FILE]

Draws the die from a routed DEF: macros grey, standard cells as a faint
density, signal wiring (with --signals) in blue, clock nets in orange and
the clock tree's buffers in red. Cells whose names match a --mark pattern
(the option may be given more than once) are green squares, and the nets
listed in --highlight are drawn in yellow over the rest. Exits 2 when the
DEF can't be read."""

import argparse
import fnmatch
import re
import struct
import sys
import zlib

CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|clk_trunk|trunk_)")


def cannot_run(message):
    print("layout_map: cannot run: %s" % message)
    sys.exit(2)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        cannot_run("%s: %s" % (path, error.strerror))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die or "\nCOMPONENTS " not in text or "\nNETS " not in text:
        cannot_run("%s has no units, die area, components or nets" % path)
    return text, float(units.group(1)), [int(value) for value in die.groups()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=4.0)
    parser.add_argument("--signals", action="store_true")
    parser.add_argument("--mark", action="append", default=[])
    parser.add_argument("--highlight", default=None)
    options = parser.parse_args()

    highlight = set()
    if options.highlight:
        try:
            highlight = {line.split()[0] for line in open(options.highlight) if line.strip()}
        except OSError as error:
            cannot_run("%s: %s" % (options.highlight, error.strerror))

    sizes = {}
    for lef in options.lef:
        try:
            lef_text = open(lef).read()
        except OSError as error:
            cannot_run("%s: %s" % (lef, error.strerror))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", lef_text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS (\w+)", match.group(2), re.M)
            if size and kind:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))

    text, dbu, die = read_def(options.def_file)
    scale = 1.0 / (dbu * options.um_per_pixel)
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    image = [[(0, 0, 0)] * width for _ in range(height)]
    density = [[0] * width for _ in range(height)]

    def plot(x, y, colour):
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        if 0 <= column < width and 0 <= row < height:
            image[row][column] = colour

    def fill(x0, y0, x1, y1, colour):
        c0, c1 = sorted((int((x0 - die[0]) * scale), int((x1 - die[0]) * scale)))
        r0, r1 = sorted((height - 1 - int((y0 - die[1]) * scale), height - 1 - int((y1 - die[1]) * scale)))
        for row in range(max(0, r0), min(height, r1 + 1)):
            for column in range(max(0, c0), min(width, c1 + 1)):
                image[row][column] = colour

    # Components
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRMLY)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                           re.M | re.S)
    buffers = []
    marks = []
    marked_patterns = set()
    for match in placement.finditer(components):
        name, master, x, y, orient = match.groups()
        x, y = int(x), int(y)
        if master not in sizes:
            continue
        size_x, size_y, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        if kind == "BLOCK":
            fill(x, y, x + size_x * dbu, y + size_y * dbu, (90, 90, 90))
        elif kind == "PAD":
            fill(x, y, x + size_x * dbu, y + size_y * dbu, (60, 60, 90))
        elif kind == "CORE" and not name.startswith("FILL"):
            column = int((x - die[0]) * scale)
            row = height - 1 - int((y - die[1]) * scale)
            if 0 <= column < width and 0 <= row < height:
                density[row][column] += 1
            if CLOCK_BUFFER.match(name.replace("\\", "")):
                buffers.append((x + size_x * dbu / 2, y + size_y * dbu / 2))
            matched = [pattern for pattern in options.mark if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
            if matched:
                marks.append((x + size_x * dbu / 2, y + size_y * dbu / 2))
                marked_patterns.update(matched)
    peak = max(max(row) for row in density) or 1
    for row in range(height):
        for column in range(width):
            if density[row][column] and image[row][column] == (0, 0, 0):
                level = 40 + int(60 * density[row][column] / peak)
                image[row][column] = (level, level, level + 10)

    # Routed segments of each net, signal wiring first and clock nets on top
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    clock_segments = []
    highlight_segments = []
    highlight_found = set()
    clock_nets = 0
    for body in re.split(r"\n\s*-\s+", nets)[1:]:
        name = body.split(None, 1)[0].replace("\\", "")
        is_clock = "+ USE CLOCK" in body or name.startswith("clknet_")
        is_highlight = name in highlight
        if is_highlight:
            highlight_found.add(name)
        if not is_clock and not options.signals and not is_highlight:
            continue
        clock_nets += is_clock
        for statement in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            last = None
            for match in point.finditer(statement):
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if last is not None and (x, y) != last:
                    if is_highlight:
                        highlight_segments.append((last, (x, y)))
                    elif is_clock:
                        clock_segments.append((last, (x, y)))
                    else:
                        fill(last[0], last[1], x, y, (30, 55, 120))
                last = (x, y)
    for (x0, y0), (x1, y1) in clock_segments:
        fill(x0, y0, x1, y1, (255, 150, 0))
    half = 2.0 * options.um_per_pixel * dbu
    for x, y in buffers:
        fill(x - half, y - half, x + half, y + half, (230, 30, 30))
    for x, y in marks:
        fill(x - 2 * half, y - 2 * half, x + 2 * half, y + 2 * half, (40, 200, 60))
    width_px = options.um_per_pixel * dbu
    for (x0, y0), (x1, y1) in highlight_segments:
        fill(min(x0, x1) - width_px, min(y0, y1) - width_px, max(x0, x1) + width_px, max(y0, y1) + width_px,
             (255, 240, 0))
    missing = highlight - highlight_found
    if missing:
        cannot_run("%d highlighted nets not in %s, such as %s" % (len(missing), options.def_file, sorted(missing)[0]))
    unmatched = set(options.mark) - marked_patterns
    if unmatched:
        cannot_run("%d mark patterns match no cell in %s, such as %s" % (len(unmatched), options.def_file, sorted(unmatched)[0]))

    write_png(options.out, width, height, [[value for pixel in row for value in pixel] for row in image])
    print("layout_map: %d clock nets, %d clock buffers, %d marked cells, %d highlighted nets, %d x %d pixels, %s"
          % (clock_nets, len(buffers), len(marks), len(highlight_found), width, height, options.out))
    if clock_nets == 0:
        cannot_run("no clock net in %s" % options.def_file)


if __name__ == "__main__":
    main()
