#!/usr/bin/env python3
"""Compare two Liberty timing views of one block, arc by arc.

For each pin, related pin, timing type and table (cell_rise, cell_fall,
rise_constraint, fall_constraint), the figure is the table's first value,
at the smallest input slew and load; where several timing groups share a
key, the largest. The report lists the pins that only one view has, and for
each kind of arc (clock to output, input setup, input hold, others) the
range of the change from the first view to the second and its largest
changes. It fails when a view holds no arc or cannot be read.

    compare_views.py OLD.lib NEW.lib [--worst N]
"""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
BUS = re.compile(r'^\s*bus\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
TYPE = re.compile(r'^\s*timing_type\s*:\s*"?([^";]+)"?\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(')
VALUES = re.compile(r'values\s*\(\s*"\s*([-0-9.eE+]+)')


def read_view(path):
    """{(pin, related, type, table): first value}, and the set of pins."""
    arcs = {}
    pins = set()
    depth = 0
    pin = None
    pin_depth = None
    timing = None
    table = None
    with open(path) as handle:
        for line in handle:
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                pin_depth = depth
                pins.add(pin)
            elif pin is not None and TIMING.match(line):
                timing = {'related': None, 'type': 'combinational'}
            elif timing is not None:
                related = RELATED.match(line)
                kind = TYPE.match(line)
                if related:
                    timing['related'] = related.group(1).strip()
                elif kind:
                    timing['type'] = kind.group(1).strip()
                else:
                    found = TABLE.match(line)
                    if found:
                        table = found.group(1)
                    if table:
                        value = VALUES.search(line)
                        if value:
                            key = (pin, timing['related'], timing['type'], table)
                            number = float(value.group(1))
                            arcs[key] = max(number, arcs.get(key, number))
                            table = None
            depth += line.count('{') - line.count('}')
            if timing is not None and pin is not None and depth <= pin_depth + 1:
                timing = None
                table = None
            if pin is not None and depth <= pin_depth:
                pin = None
                pin_depth = None
    return arcs, pins


def kind_of(key):
    _, _, timing_type, table = key
    if timing_type.startswith('rising_edge') or timing_type.startswith('falling_edge'):
        return 'clock to output'
    if timing_type.startswith('setup') or timing_type.startswith('recovery'):
        return 'input setup'
    if timing_type.startswith('hold') or timing_type.startswith('removal'):
        return 'input hold'
    return 'other'


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--worst', type=int, default=5)
    args = parser.parse_args()

    old, old_pins = read_view(args.old)
    new, new_pins = read_view(args.new)
    if not old or not new:
        print(f'FAIL  no timing arc read from {args.old if not old else args.new}')
        return 1

    print(f'# Written by scripts/compare_views.py: {args.old} against {args.new}')
    print(f'pins: {len(old_pins)} and {len(new_pins)}; '
          f'only in the first {sorted(old_pins - new_pins)}, only in the second {sorted(new_pins - old_pins)}')
    print(f'arcs: {len(old)} and {len(new)}; only in the first {len(set(old) - set(new))}, '
          f'only in the second {len(set(new) - set(old))}')
    for key in sorted(set(old) ^ set(new))[:args.worst]:
        print(f'  unmatched: {" ".join(str(part) for part in key)}')

    groups = {}
    for key in set(old) & set(new):
        groups.setdefault(kind_of(key), []).append((new[key] - old[key], key))
    for kind in ('clock to output', 'input setup', 'input hold', 'other'):
        changes = sorted(groups.get(kind, []))
        if not changes:
            print(f'{kind}: no arc')
            continue
        print(f'{kind}: {len(changes)} arcs, change {changes[0][0]:+.3f} to {changes[-1][0]:+.3f} ns')
        largest = sorted(changes, key=lambda item: -abs(item[0]))[:args.worst]
        for change, key in largest:
            pin, related, timing_type, table = key
            print(f'  {pin:<20} {related or "-":<10} {timing_type:<16} {table:<16} '
                  f'{old[key]:8.3f} {new[key]:8.3f} {change:+.3f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
