#!/usr/bin/env python3
# ==============================================================================
# sdf_subset.py : SDF entries of the instances that a netlist holds
# ==============================================================================
"""Copies an SDF file without the entries that name an instance missing from
a flat netlist, such as the bond pads that a simulation netlist leaves out.
Only wire delays may be dropped: a cell entry of a missing instance, or an
entry that can't be read, stops the copy with exit 1."""

import argparse
import os
import re
import sys

INSTANCE = re.compile(r'^\s*[A-Za-z_][A-Za-z0-9_$]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')
INTERCONNECT = re.compile(r'^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s')
CELL_INSTANCE = re.compile(r'^\s*\(INSTANCE\s*([^)]*)\)')


def netlist_instances(path):
    names = set()
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match:
                names.add(match.group(1).lstrip('\\'))
    return names


def sdf_name(text):
    return re.sub(r'\\(.)', r'\1', text)


def owner(pin):
    """Instance of a pin, or None for a port of the top"""
    name = sdf_name(pin)
    if '/' not in name:
        return None
    return name.rsplit('/', 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sdf', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    instances = netlist_instances(args.netlist)
    if not instances:
        sys.exit(f'{args.netlist}: no instances')
    kept = []
    dropped = {}
    cells = 0
    with open(args.sdf) as stream:
        for number, line in enumerate(stream, 1):
            cell = CELL_INSTANCE.match(line)
            if cell and cell.group(1).strip():
                cells += 1
                if sdf_name(cell.group(1).strip()) not in instances:
                    sys.exit(f'{args.sdf}:{number}: cell entry of {cell.group(1).strip()}, '
                             f'which {args.netlist} lacks')
            if line.lstrip().startswith('(INTERCONNECT'):
                wire = INTERCONNECT.match(line)
                if not wire:
                    sys.exit(f'{args.sdf}:{number}: unread wire entry: {line.strip()}')
                missing = [name for name in map(owner, wire.groups())
                           if name is not None and name not in instances]
                if missing:
                    for name in missing:
                        dropped[name] = dropped.get(name, 0) + 1
                    continue
            kept.append(line)
    with open(args.out + '.new', 'w') as stream:
        stream.writelines(kept)
    os.replace(args.out + '.new', args.out)
    lines = sum(dropped.values())
    print(f'sdf subset: {cells} cell entries kept, {lines} wire entries dropped at '
          f'{len(dropped)} instances missing from the netlist'
          + (f', such as {sorted(dropped)[0]}' if dropped else ''))


if __name__ == '__main__':
    main()
