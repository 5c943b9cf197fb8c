#!/usr/bin/env python3
"""Table of the lane's port budgets against flat slack, or a check of its budgets against the constraints."""

import argparse
import os
import re
import sys

SETUP_CORNER = 'slow'
HOLD_CORNER = 'fast'
DIRECTIONS = ('input', 'output')
MODE_TITLES = {'func': 'Functional', 'shift': 'Scan shift', 'capture': 'Scan capture', 'mbist': 'MBIST'}
PRODUCT_NAMES = {'base': 'Maribo-IQC', '4k': 'Maribo-IQC 4K'}


class Refused(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Refused(f'missing report: {path}')
    with open(path) as report:
        return report.read().splitlines()


def group_of(port, groups):
    found = [group for group in groups if port.startswith(group)]
    if len(found) != 1:
        raise Refused(f'port {port} falls in {len(found)} of the groups {" ".join(groups)}')
    return found[0]


# Budgets from the timer's own copy of the lane's constraints in one mode
DELAY = re.compile(r'set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\]'
                   r'(?: -reference_pin \[get_pins \{\S+\}\])? -(min|max) -add_delay \[get_ports \{(\S+)\}\]$')


def read_budgets(path, groups):
    budgets = {}
    for number, line in enumerate(read_lines(path), 1):
        if not re.match(r'set_(input|output)_delay\b', line):
            continue
        match = DELAY.match(line)
        if not match:
            raise Refused(f'{path}:{number}: unparsable line: {line}')
        direction, value, clock, side, port = match.groups()
        port = re.sub(r'\[\d+\]$', '', port)
        key = (group_of(port, groups), direction, side)
        budgets.setdefault(key, set()).add((clock, float(value)))
    table = {}
    for (group, direction, side), values in budgets.items():
        if len(values) != 1:
            listed = ', '.join(f'{value:g} ns on {clock}' for clock, value in sorted(values))
            raise Refused(f'{path}: the {direction}s of {group} mix {side} delays ({listed}), so they need groups of their own')
        table.setdefault(group, {}).setdefault(direction, {})[side] = next(iter(values))
    for group, directions in table.items():
        for direction, sides in directions.items():
            if set(sides) != {'min', 'max'}:
                raise Refused(f'{path}: the {direction}s of {group} have a {" and ".join(sides)} delay only')
    return table


def budget_text(value):
    text = f'{value:.3f}'.rstrip('0')
    return text + '0' if text.endswith('.') else text


def budget_cells(table, group):
    cells = []
    for direction in DIRECTIONS:
        sides = table.get(group, {}).get(direction)
        cells.append(f'{budget_text(sides["max"][1])} / {budget_text(sides["min"][1])}' if sides else '')
    return cells


# Slack through each lane's port groups, from one flat run
RUN = re.compile(r'run  (\S+) (\S+)  top (signoff|estimate)$')
SLACK = re.compile(r'slack  (\S+) (\S+) (setup|hold)  (?:(none)|(-?[0-9]+\.[0-9]+)  (\S+) -> (\S+))$')
COMPLETE = re.compile(r'complete  (\S+) (\S+)  (\d+) lanes  (\d+) groups$')


def read_run(path, mode, groups):
    lines = read_lines(path)
    if not lines:
        raise Refused(f'{path}: empty report')
    head = RUN.match(lines[0])
    if not head or head.group(1) != mode:
        raise Refused(f'{path}:1: not the head of a {mode} run: {lines[0]}')
    corner, data = head.group(2), head.group(3)
    slack = {}
    complete = None
    for number, line in enumerate(lines[1:], 2):
        if complete:
            raise Refused(f'{path}:{number}: line after the end of the run: {line}')
        match = SLACK.match(line)
        if match:
            lane, group, check, none, value, start, end = match.groups()
            if group not in groups:
                raise Refused(f'{path}:{number}: unknown group {group}')
            if (lane, group, check) in slack:
                raise Refused(f'{path}:{number}: second figure for {lane} {group} {check}')
            slack[(lane, group, check)] = None if none else (float(value), start, end)
            continue
        match = COMPLETE.match(line)
        if match and match.group(1) == mode and match.group(2) == corner:
            complete = match
            continue
        if line.startswith(('ungrouped ', 'empty ')):
            raise Refused(f'{path}:{number}: the port groups do not cover the lane exactly: {line}')
        raise Refused(f'{path}:{number}: unparsable line: {line}')
    if not complete:
        raise Refused(f'{path}: the run has no end line, so it stopped early')
    lanes = sorted({lane for lane, _, _ in slack})
    if len(lanes) != int(complete.group(3)) or int(complete.group(4)) != len(groups):
        raise Refused(f'{path}: {len(lanes)} lanes and {len(groups)} groups against the end line: {lines[-1]}')
    for lane in lanes:
        for group in groups:
            for check in ('setup', 'hold'):
                if (lane, group, check) not in slack:
                    raise Refused(f'{path}: no {check} figure for {lane} {group}')
    return corner, data, lanes, slack


def slack_cell(figure):
    return 'no path' if figure is None else f'{figure[0]:.3f}'


def worst(figures):
    timed = [(figure, lane, group) for (lane, group), figure in figures.items() if figure is not None]
    return min(timed, key=lambda item: item[0][0]) if timed else None


def list_table(header, rows):
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines.extend(f'     - {cell}' if cell else '     -' for cell in row[1:])
    return lines


def write_table(args, groups, modes):
    sections = []
    data_seen = set()
    corners_seen = {}
    lanes_seen = None
    budgeted = None
    for mode in modes:
        table = read_budgets(os.path.join(args.budgets, f'{mode}.sdc'), groups)
        if budgeted is None:
            budgeted = set(table)
        elif set(table) != budgeted:
            raise Refused(f'{" ".join(sorted(budgeted ^ set(table)))} have a budget in some modes only')
        runs = {}
        for check, corner in (('setup', SETUP_CORNER), ('hold', HOLD_CORNER)):
            path = os.path.join(args.flat, f'{mode}_{corner}', 'timing.lane_ports.txt')
            corner_name, data, lanes, slack = read_run(path, mode, groups)
            if lanes_seen is None:
                lanes_seen = lanes
            elif lanes != lanes_seen:
                raise Refused(f'{path}: lanes {" ".join(lanes)} against {" ".join(lanes_seen)} in the other runs')
            data_seen.add(data)
            corners_seen[check] = corner_name
            runs[check] = {(lane, group): slack[(lane, group, check)] for lane in lanes for group in groups}
        rows = []
        for group in groups:
            if group not in table:
                continue
            row = [f'``{group}``'] + budget_cells(table, group)
            for check in ('setup', 'hold'):
                row += [slack_cell(runs[check][(lane, group)]) for lane in lanes_seen]
            rows.append(row)
        header = ['group', 'input (ns)', 'output (ns)']
        header += [f'setup ``{lane}``' for lane in lanes_seen] + [f'hold ``{lane}``' for lane in lanes_seen]
        title = f'{MODE_TITLES.get(mode, "Mode")} (``{mode}``)'
        lines = [title, '-' * len(title), '']
        lines += list_table(header, rows)
        for check in ('setup', 'hold'):
            found = worst({key: figure for key, figure in runs[check].items() if key[1] in table})
            if found:
                (value, start, end), lane, group = found
                lines += ['', f'Worst {check} slack in {mode}: {value:.3f} ns through ``{lane}`` ``{group}``, '
                              f'from ``{start}`` to ``{end}``.']
        sections.append(lines)
    if len(data_seen) != 1:
        raise Refused('the runs mix the top\'s sign-off data with its estimate')
    data = data_seen.pop()

    title = f'{PRODUCT_NAMES[args.product]} lane budgets'
    command = 'make lane-budgets' if args.product == 'base' else f'make PRODUCT={args.product} lane-budgets'
    out = [
        '.. Generated by scripts/lane_budgets.py from the lane\'s constraints and the flat timing runs '
        f'({command}); do not edit.',
        '',
        title,
        '=' * len(title),
        '',
        'Each lane port group has one budget in each mode, the same at all four placed positions. The',
        'input and output columns give the delay outside the pin as the lane\'s constraints set it against',
        'the mean clock arrival, maximum and minimum, in ns. Beside them stands the worst slack that flat',
        'timing of the whole block finds on a path through the group\'s pins at each lane, setup at',
        f'{corners_seen["setup"]} and hold at {corners_seen["hold"]}. A path between two lanes counts at both.',
        f'The slacks come from the flat timing runs of ``{command.replace("lane-budgets", "check-flat-timing")}``, '
        'one for each mode and corner.',
        '',
    ]
    if data == 'signoff':
        out += ['The top\'s netlist and parasitics are those of its sign-off run.', '']
    else:
        out += ['The top\'s parasitics are estimated from its placement, since it has no sign-off extraction',
                'yet, so every figure here is an estimate.', '']
    if any('no path' in line for section in sections for line in section):
        out += ['"no path" means that no constrained path crosses the pins in that mode, as for a pin that the',
                'mode holds constant.', '']
    unbudgeted = [group for group in groups if group not in budgeted]
    if unbudgeted:
        out += [f'No budget is set on {" or ".join(f"``{group}``" for group in unbudgeted)}, so the tables '
                'leave it out.', '']
    for section in sections:
        out += section + ['']
    text = '\n'.join(out).rstrip() + '\n'
    os.makedirs(os.path.dirname(args.out) or '.', exist_ok=True)
    with open(args.out, 'w') as table_file:
        table_file.write(text)
    print(f'wrote {args.out}: {len(modes)} modes, {len(lanes_seen)} lanes, top {data}')


# The committed table's budget columns against the constraints
def cells_text(cells):
    if cells is None:
        return 'no row'
    return ', '.join(f'{direction} {cell or "none"}' for direction, cell in zip(DIRECTIONS, cells))


def check_doc(args, groups, modes):
    lines = read_lines(args.doc)
    found = {}
    mode = None
    row = None
    for line in lines:
        if re.match(r'-+$', line):
            continue
        match = re.match(r'.* \(``(\S+)``\)$', line)
        if match and match.group(1) in modes:
            mode = match.group(1)
            continue
        match = re.match(r'   \* - ``(\S+)``$', line)
        if match and mode:
            row = [match.group(1)]
            found[(mode, row[0])] = row
            continue
        match = re.match(r'     -(?: (.*))?$', line)
        if match and row is not None:
            row.append(match.group(1) or '')
            continue
        row = None
    failed = 0
    for mode in modes:
        table = read_budgets(os.path.join(args.budgets, f'{mode}.sdc'), groups)
        for group in groups:
            expected = budget_cells(table, group) if group in table else None
            row = found.get((mode, group))
            listed = row[1:3] if row else None
            if expected != listed:
                failed += 1
                print(f'FAIL  {mode} {group}: the table gives {cells_text(listed)}, the constraints {cells_text(expected)}')
    if failed:
        command = 'make lane-budgets' if args.product == 'base' else f'make PRODUCT={args.product} lane-budgets'
        raise Refused(f'{failed} budgets in {args.doc} differ from the lane\'s constraints: run {command}')
    print(f'pass  lane budgets: {args.doc} gives the lane\'s constraints in {len(modes)} modes')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('action', choices=('table', 'check'))
    parser.add_argument('--groups', required=True)
    parser.add_argument('--modes', required=True)
    parser.add_argument('--budgets', required=True, help='folder of MODE.sdc, the lane\'s constraints as written by the timer')
    parser.add_argument('--flat', help='folder of the flat runs, MODE_CORNER/timing.lane_ports.txt')
    parser.add_argument('--out')
    parser.add_argument('--doc')
    parser.add_argument('--product', choices=PRODUCT_NAMES, default='base')
    args = parser.parse_args()
    groups = args.groups.split()
    modes = args.modes.split()
    try:
        if args.action == 'table':
            if not args.flat or not args.out:
                raise Refused('a table needs --flat and --out')
            write_table(args, groups, modes)
        else:
            if not args.doc:
                raise Refused('a check needs --doc')
            check_doc(args, groups, modes)
    except Refused as refusal:
        print(f'lane budgets: {refusal}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
