#!/usr/bin/env python3
# ==============================================================================
# timing_checks.py : classes of the simulator's timing-check violations
# ==============================================================================
"""Sorts every row of a poppy -tchk_report file into a class and fails on the
real ones. The pin of a row is the one whose SDF limit equals the row's
limit; a row that matches no pin, or pins of two kinds, counts as real. A pin
that the run holds at one value (--held, the scan enable in a functional run)
has no edge and so breaks no check, and is no candidate.

  synchronizer  D of a synchronizer's first stage (asynchronous by design),
                or SCD there where the limits of the two pins are alike
  scan data     SCD of a scan flop while scan_en is low, so the flop takes D
  settling      before the resets are released, while the netlist settles
                from its unknown start
  in reset      D of a flop with an asynchronous reset, while the core reset
                that the bench asserts in mid-run holds it (--reset-from)
  real          any other

Exit 0 with no real row, 1 with one, 2 when the report or the log can't be
read."""

import argparse
import re
import sys

SUMMARY = re.compile(r'^\[tchk\] timing checks \(report-only, unit 1ps\): (\d+) violation')
HEADER = ['t', 'instance', 'cell', 'check', 't_ref', 't_event', 'limit', 'short_by']
CHECK = re.compile(r'^\s*\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|SETUPHOLD|RECREM)\s+'
                   r'(?:\((?:posedge|negedge)\s+)?([A-Za-z_][A-Za-z0-9_]*)\)?\s+(.*)$')
TRIPLE = re.compile(r'\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)')
KINDS = {'$setup': 'SETUP', '$hold': 'HOLD', '$recovery': 'RECOVERY', '$removal': 'REMOVAL',
         '$width': 'WIDTH'}


def stop(message):
    print(f'timing checks: cannot judge: {message}')
    sys.exit(2)


def sdf_name(text):
    return re.sub(r'\\(.)', r'\1', text)


def read_rows(report, log):
    counts = []
    with open(log) as stream:
        for line in stream:
            match = SUMMARY.match(line)
            if match:
                counts.append(int(match.group(1)))
    if len(counts) != 1:
        stop(f'{log} holds {len(counts)} summaries of the timing checks, not one')
    rows = []
    with open(report) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header != HEADER:
            stop(f'{report} starts with {header}')
        for number, line in enumerate(stream, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(HEADER) or not all(re.fullmatch(r'-?\d+', fields[i])
                                                     for i in (0, 4, 5, 6, 7)):
                stop(f'{report}:{number} unparsed: {line.strip()}')
            rows.append(dict(zip(HEADER, fields)))
    if len(rows) != counts[0]:
        stop(f'{report} has {len(rows)} rows, the log counts {counts[0]}')
    return rows


def read_limits(sdf, wanted, select):
    """Limits in ps by instance: (kind, pin, limit)"""
    index = {'min': 0, 'typ': 1, 'max': 2}[select]
    limits = {}
    current = None
    with open(sdf) as stream:
        for line in stream:
            stripped = line.lstrip()
            if stripped.startswith('(INSTANCE'):
                name = sdf_name(stripped[len('(INSTANCE'):].strip().rstrip(')').strip())
                current = name if name in wanted else None
                continue
            if current is None:
                continue
            match = CHECK.match(line)
            if not match:
                continue
            values = TRIPLE.findall(match.group(3))
            if not values:
                continue
            value = values[0][index] or values[0][2] or values[0][0]
            limits.setdefault(current, []).append(
                (match.group(1), match.group(2), round(float(value) * 1000)))
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--report', required=True)
    parser.add_argument('--log', required=True)
    parser.add_argument('--sdf', required=True)
    parser.add_argument('--select', required=True, choices=['min', 'typ', 'max'])
    parser.add_argument('--scope', required=True)
    parser.add_argument('--settle-ns', type=float, required=True)
    parser.add_argument('--synchronizer', required=True,
                        help='regular expression of first synchronizer stages')
    parser.add_argument('--held', action='append', default=[],
                        help='a pin that the run holds constant; repeat for more')
    parser.add_argument('--reset-from', default=None,
                        help='regular expression of the log line that gives, in its first '
                             'group, the time in ns at which a core reset holds the flops')
    parser.add_argument('--reset-ns', type=float, default=0.0,
                        help='how long each such reset holds them')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        rows = read_rows(args.report, args.log)
    except OSError as error:
        stop(str(error))
    prefix = args.scope + '.'
    for row in rows:
        if not row['instance'].startswith(prefix):
            stop(f"instance {row['instance']} lies outside {args.scope}")
        row['instance'] = row['instance'][len(prefix):]
    limits = read_limits(args.sdf, {row['instance'] for row in rows}, args.select)
    synchronizer = re.compile(args.synchronizer)
    resets = []
    if args.reset_from:
        pattern = re.compile(args.reset_from)
        with open(args.log) as stream:
            for line in stream:
                match = pattern.search(line)
                if match:
                    start = round(float(match.group(1)) * 1000)
                    resets.append((start, start + round(args.reset_ns * 1000)))
        if not resets:
            stop(f'{args.log} has no line that matches {args.reset_from}')

    classes = {'synchronizer': 0, 'scan data': 0, 'settling': 0, 'in reset': 0, 'real': 0}
    lines = []
    for row in rows:
        kind = KINDS.get(row['check'])
        pins = {pin for check, pin, limit in limits.get(row['instance'], [])
                if check == kind and abs(limit - int(row['limit'])) <= 1 and pin not in args.held}
        pin = '/'.join(sorted(pins)) or '?'
        if int(row['t']) < args.settle_ns * 1000:
            name = 'settling'
        elif pins == {'SCD'}:
            name = 'scan data'
        elif pins and pins <= {'D', 'SCD'} and synchronizer.search(row['instance']):
            name = 'synchronizer'
        elif pins == {'D'} and 'rbp' in row['cell'] and \
                any(start <= int(row['t']) <= end for start, end in resets):
            name = 'in reset'
        else:
            name = 'real'
        classes[name] += 1
        lines.append(f"{name:12s} {row['t']:>12s} ps  {row['check']:9s} {pin:6s} "
                     f"short by {row['short_by']} ps  {row['instance']} ({row['cell']})")

    with open(args.out, 'w') as stream:
        stream.write('\n'.join(lines) + ('\n' if lines else ''))
    for line in [line for line in lines if line.startswith('real')][:20]:
        print('MISS ' + line)
    print(f'timing checks: {len(rows)} violations: ' +
          ', '.join(f'{count} {name}' for name, count in classes.items()))
    sys.exit(1 if classes['real'] else 0)


if __name__ == '__main__':
    main()
