#!/usr/bin/env python3
# ==============================================================================
# sdf_late_pin.py : one pin's wire delay raised in an SDF copy
# ==============================================================================
"""Usage: sdf_late_pin.py SDF OUT INSTANCE PIN NANOSECONDS

Adds NANOSECONDS to every value of the one wire entry that ends at
INSTANCE/PIN, and prints that entry as it was. Exit 1 unless exactly one
entry ends there."""

import re
import sys

ENTRY = re.compile(r'^(\s*\(INTERCONNECT\s+\S+\s+)(\S+)(\s.*)$')
VALUE = re.compile(r'-?\d+(?:\.\d+)?')


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    source, target, instance, pin, extra = sys.argv[1:]
    extra = float(extra)
    wanted = f'{instance}/{pin}'
    found = 0
    lines = []
    with open(source) as stream:
        for line in stream:
            match = ENTRY.match(line)
            if match and re.sub(r'\\(.)', r'\1', match.group(2)) == wanted:
                found += 1
                print(line.strip())
                later = VALUE.sub(lambda value: f'{float(value.group()) + extra:.4f}', match.group(3))
                line = match.group(1) + match.group(2) + later + '\n'
            lines.append(line)
    if found != 1:
        sys.exit(f'{found} wire entries end at {wanted}, not one')
    with open(target, 'w') as stream:
        stream.writelines(lines)


if __name__ == '__main__':
    main()
