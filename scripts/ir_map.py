#!/usr/bin/env python3
# ============================================================================
# ir_map.py : scaled static IR drop, per-rail maps and worst instances
# ============================================================================
"""Usage: ir_map.py --ir DIR --out DIR --supply VOLTS --scale X --limit PCT
                 --die UM [--nets VDD:power,VSS:ground] [--fill PREFIX]

Reads the pin voltages of each supply net (NET.voltage.csv in DIR), scales
each pin's drop by X, and fails where one is over PCT of the supply. Writes
a report and a PNG map of each rail.
"""

import argparse
import csv
import os
import struct
import sys
import zlib

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN_UM = 12.0
PIXELS_PER_BIN = 2


def cannot_run(message):
    print("CHECK-ERROR cannot run: %s" % message)
    sys.exit(2)


def read_pins(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        cannot_run("%s: %s" % (path, error.strerror))
    with stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != COLUMNS:
            cannot_run("%s: header %s, expected %s" % (path, header, COLUMNS))
        pins = []
        for number, row in enumerate(rows, start=2):
            try:
                pins.append((row[0], row[1], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                cannot_run("%s line %d is not a pin voltage: %s" % (path, number, row))
    if not pins:
        cannot_run("%s holds no pin" % path)
    return pins


# Blue at no drop through green and yellow to red at the limit; white over it
def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 140)), (0.33, (0, 160, 80)), (0.66, (230, 210, 0)), (1.0, (220, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw_map(path, pins, drop_of, limit_volts, die):
    size = int(die / BIN_UM) + 1
    worst = [[None] * size for _ in range(size)]
    for pin in pins:
        column = min(size - 1, max(0, int(pin[2] / BIN_UM)))
        row = min(size - 1, max(0, int(pin[3] / BIN_UM)))
        drop = drop_of(pin)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    # Bins without a pin stay black; north is up
    pixels = []
    for row in reversed(range(size)):
        line = []
        for drop in worst[row]:
            line += [(0, 0, 0) if drop is None else colour(drop / limit_volts)] * PIXELS_PER_BIN
        pixels += [line] * PIXELS_PER_BIN
    write_png(path, size * PIXELS_PER_BIN, size * PIXELS_PER_BIN, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--die", type=float, required=True)
    parser.add_argument("--nets", default="VDD:power,VSS:ground")
    parser.add_argument("--fill", default="FILL_")
    parser.add_argument("--rail-limit", action="append", default=[], metavar="NET:PCT")
    options = parser.parse_args()

    # A rail may have a limit of its own, in % of the supply
    rail_limits = {}
    for entry in options.rail_limit:
        net, _, value = entry.partition(":")
        try:
            rail_limits[net] = float(value)
        except ValueError:
            cannot_run("rail limit %s is not NET:PCT" % entry)
    os.makedirs(options.out, exist_ok=True)
    lines = []
    misses = 0
    unknown = set(rail_limits) - {entry.split(":")[0] for entry in options.nets.split(",")}
    if unknown:
        cannot_run("rail limit for %s, which --nets does not name" % ", ".join(sorted(unknown)))
    for entry in options.nets.split(","):
        net, kind = entry.split(":")
        if kind not in ("power", "ground"):
            cannot_run("net %s is neither power nor ground" % net)
        limit_pct = rail_limits.get(net, options.limit)
        limit_text = "%.3f%%" % limit_pct if net in rail_limits else "%.1f%%" % limit_pct
        limit_volts = options.supply * limit_pct / 100.0
        pins = read_pins("%s/%s.voltage.csv" % (options.ir, net))

        # Voltages above the supply, or above half of it on a ground rail,
        # come from an analysis at another supply
        if pins:
            highest = max(pin[4] for pin in pins)
            if (kind == "power" and highest > options.supply + 1e-6) or \
               (kind == "ground" and highest > options.supply / 2):
                cannot_run("%s pins reach %.4f V, which an analysis at a %.2f V supply cannot give"
                           % (net, highest, options.supply))

        if kind == "power":
            def drop_of(pin):
                return (options.supply - pin[4]) * options.scale
        else:
            def drop_of(pin):
                return pin[4] * options.scale

        # Fill cells draw no current: they show the rail, not an instance
        cells = [pin for pin in pins if not pin[0].startswith(options.fill)]
        if not cells:
            cannot_run("%s has only fill cells" % net)
        worst = max(cells, key=drop_of)
        mean = sum(drop_of(pin) for pin in pins) / len(pins)
        over = [pin for pin in pins if drop_of(pin) > limit_volts]
        image = "%s/ir_%s.png" % (options.out, net)
        draw_map(image, pins, drop_of, limit_volts, options.die)

        worst_pct = 100.0 * drop_of(worst) / options.supply
        lines.append("%-4s %7d pins  worst %6.2f mV %5.3f%%  mean %6.2f mV  worst instance %s/%s at (%.1f, %.1f)"
                     % (net, len(pins), 1000 * drop_of(worst), worst_pct, 1000 * mean,
                        worst[0], worst[1], worst[2], worst[3]))

        # Instances by their worst pin, against steps of the supply
        instance_drop = {}
        for pin in cells:
            instance_drop[pin[0]] = max(instance_drop.get(pin[0], 0.0), drop_of(pin))
        steps = []
        for step in (1.0, 1.5, 2.0):
            count = sum(1 for drop in instance_drop.values() if drop > options.supply * step / 100.0)
            steps.append("%d over %.1f%%" % (count, step))
        lines.append("%-4s %7d instances: %s" % (net, len(instance_drop), ", ".join(steps)))
        if over:
            misses += 1
            for pin in sorted(over, key=drop_of, reverse=True)[:10]:
                lines.append("MISS %s: %.2f mV (%.3f%%) at %s/%s (%.1f, %.1f), over %.2f mV"
                             % (net, 1000 * drop_of(pin), 100.0 * drop_of(pin) / options.supply,
                                pin[0], pin[1], pin[2], pin[3], 1000 * limit_volts))
            lines.append("MISS %s: %d pins over the limit" % (net, len(over)))
        else:
            lines.append("ok   %s: no pin over %.2f mV (%s of %.2f V); map %s"
                         % (net, 1000 * limit_volts, limit_text, options.supply, image))

    own = "".join(", %s %.3f%%" % (net, value) for net, value in sorted(rail_limits.items()))
    lines.append("ir: drop scaled by %.2f, limit %.1f%% of %.2f V%s, %d rails missed"
                 % (options.scale, options.limit, options.supply, own, misses))
    with open("%s/ir.rpt" % options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
