#!/usr/bin/env python3
# ==============================================================================
# sdf_hold_limit.py : one register's hold limits raised in an SDF copy
# ==============================================================================
"""Usage: sdf_hold_limit.py SDF OUT INSTANCE PIN NANOSECONDS

Sets every HOLD limit of PIN at INSTANCE to NANOSECONDS, as if the path into
that pin were shorter than the register needs, and prints the entries as
they were. Exit 1 unless the instance has two such entries, one per edge."""

import re
import sys

INSTANCE = re.compile(r'^\s*\(INSTANCE\s*([^)]*)\)')
HOLD = re.compile(r'^(\s*\(HOLD\s+\((?:posedge|negedge)\s+(\w+)\)\s+\([^)]*\)\s+)\([^)]*\)(.*)$')


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    source, target, instance, pin, limit = sys.argv[1:]
    value = f'{float(limit):.4f}'
    current = None
    found = 0
    lines = []
    with open(source) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match:
                current = re.sub(r'\\(.)', r'\1', match.group(1).strip())
            hold = HOLD.match(line)
            if hold and current == instance and hold.group(2) == pin:
                found += 1
                print(line.strip())
                line = f'{hold.group(1)}({value}::{value}){hold.group(3)}\n'
            lines.append(line)
    if found != 2:
        sys.exit(f'{found} hold entries of {instance}/{pin}, not two')
    with open(target, 'w') as stream:
        stream.writelines(lines)


if __name__ == '__main__':
    main()
