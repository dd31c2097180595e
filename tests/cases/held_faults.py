#!/usr/bin/env python3
# ==============================================================================
# held_faults.py : spliced DEF with an open or a changed held net
# ==============================================================================

# "open" drops the first two-point Metal2 to Metal4 segment of the named net,
# which check_held.tcl must report as pins on separate groups of wiring.
# "held" moves one segment end of the first routed net that the lists do not
# name by 5 nm, which def_splice.py --check-only must report as an untouched
# net that differs from the input. "revert" gives the nets of the lists
# their entries of the input DEF back, wiring unpruned, so that a tie net
# keeps its via on a spare input that moved to another net, which
# check_held.tcl must report as a shorted pin.

import argparse
import re
import sys

SEGMENT = re.compile(rb"^(\s+NEW Metal[234] \( )(\d+)( \d+ \) \()")


def net_entries(path):
    """Lines of a DEF and the span of each net entry's lines, by name."""
    with open(path, "rb") as stream:
        lines = stream.read().split(b"\n")
    spans = {}
    in_nets = False
    start = None
    for number, line in enumerate(lines):
        if line.startswith(b"NETS "):
            in_nets = True
        elif line == b"END NETS":
            in_nets = False
        if in_nets and line.startswith(b"    - "):
            start = number
        if in_nets and start is not None and line.rstrip().endswith(b";"):
            spans[lines[start].split()[1].decode()] = (start, number + 1)
            start = None
    return lines, spans


def revert(source, original, names, out):
    lines, spans = net_entries(source)
    old_lines, old_spans = net_entries(original)
    missing = [name for name in names if name not in spans or name not in old_spans]
    if not names or missing:
        print(f"held_faults: nets to revert missing: {' '.join(sorted(missing)) or 'none given'}")
        return 1
    for name in sorted(names, key=lambda name: spans[name][0], reverse=True):
        begin, end = spans[name]
        old_begin, old_end = old_spans[name]
        lines[begin:end] = old_lines[old_begin:old_end]
    with open(out, "wb") as stream:
        stream.write(b"\n".join(lines))
    print(f"held_faults: revert of {len(names)} nets to {original}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["open", "held", "revert"])
    parser.add_argument("--input", help="DEF whose entries revert takes")
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--net", help="net to open")
    parser.add_argument("--skip", nargs="*", default=[], help="files of touched nets, passed over by held")
    arguments = parser.parse_args()
    skipped = set()
    for path in arguments.skip:
        with open(path) as stream:
            skipped.update(line.strip() for line in stream if line.strip())

    if arguments.kind == "revert":
        return revert(arguments.source, arguments.input, skipped, arguments.out)

    with open(arguments.source, "rb") as stream:
        lines = stream.read().split(b"\n")
    inside = False
    in_nets = False
    planted = None
    out = []
    for line in lines:
        if line.startswith(b"NETS "):
            in_nets = True
        if in_nets and line.startswith(b"    - "):
            name = line.split()[1].decode()
            inside = name == arguments.net if arguments.kind == "open" else name not in skipped
        match = SEGMENT.match(line)
        if planted is None and in_nets and inside and match:
            planted = (name, line.decode().strip())
            if arguments.kind == "open":
                continue
            line = SEGMENT.sub(lambda m: m.group(1) + str(int(m.group(2)) + 5).encode() + m.group(3), line)
        out.append(line)
    if planted is None:
        print(f"held_faults: no segment to change for {arguments.kind}")
        return 1
    with open(arguments.out, "wb") as stream:
        stream.write(b"\n".join(out))
    print(f"NET {planted[0]}")
    print(f"held_faults: {arguments.kind} at {planted[0]}: {planted[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
