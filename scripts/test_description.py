#!/usr/bin/env python3
"""Write the test description and its scan order listing from the final layout's reports."""

import argparse
import math
import os
import re
import sys
import tomllib

LANES = 4
SEGMENT_LIMIT = 149
CHAIN_LIMIT = 600
LATCH_CELLS = ('sg13g2_dll', 'sg13g2_dlh')
FLOP_CELLS = ('sg13g2_df', 'sg13g2_sdf')

# MBIST figures that follow from the RTL, and the bounds that the runs are
# held to (Maribo-IQC specification, Memory built-in self-test; the
# requirements' 12,000 cycles)
MARCH_OPERATIONS = 10
TOP_WORDS = 64
RUN_LIMIT = 12000

# Each product's names, lane tables and bound on a run with tones in flight.
# The base's lane March works port A and then port B. The 4K's works both
# ports at once: each of its four read-write elements takes N + 1 cycles,
# w0 and the last r0 take N/2 each, and the March runs twice with the ports'
# roles swapped.
PRODUCTS = {
    'base': {'name': 'Maribo-IQC', 'lane': 'iqc_lane', 'words': 512, 'option': '', 'run_bound': 10400},
    '4k': {'name': 'Maribo-IQC 4K', 'lane': 'iqc_lane_4k', 'words': 1024, 'option': 'PRODUCT=4k ',
           'run_bound': RUN_LIMIT},
}


def lane_run(product):
    words = product['words']
    if product is PRODUCTS['base']:
        return MARCH_OPERATIONS * words * 2
    return 2 * (words // 2 + 4 * (words + 1) + words // 2)

# Tables by the macro paths of the netlist bench
TABLE_NAMES = {
    'u_table_a': 'A',
    'u_north.u_table_b': 'B',
    'u_north.u_table_spur': 'spur',
    'u_wide_tables.u_reference': 'reference list',
    'u_wide_tables.u_capture0': 'capture word 0',
    'u_wide_tables.u_capture1': 'capture word 1',
}


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise InputError(f'cannot read {path}: {error.strerror}')


def unescape(name):
    return name.replace('\\', '')


def number(value):
    return f'{value:,}'


def microns(value):
    return f'{value:,.2f}'


# Flow reports

def report_rows(path, width):
    rows = []
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split()
        if len(fields) != width:
            raise InputError(f'{path}:{line_number}: unreadable line: {line}')
        rows.append((line_number, fields))
    if not rows:
        raise InputError(f'{path}: no chains listed')
    return rows


def read_lane_chains(path):
    segments = {}
    for line_number, (segment, flops, first, last) in report_rows(path, 4):
        if not segment.isdigit() or not flops.isdigit():
            raise InputError(f'{path}:{line_number}: unreadable segment line')
        segments[int(segment)] = {'flops': int(flops), 'first': first, 'last': last}
    for segment, entry in sorted(segments.items()):
        if entry['flops'] > SEGMENT_LIMIT:
            raise InputError(f'{path}: lane segment {segment} has {entry["flops"]} flops, over {SEGMENT_LIMIT}')
    if sorted(segments) != list(range(len(segments))):
        raise InputError(f'{path}: lane segments are not numbered 0 to {len(segments) - 1}')
    return segments


def read_top_chains(path, segments):
    chains = {}
    for line_number, (chain, clock, flops, lanes, tail, end) in report_rows(path, 6):
        match = re.fullmatch(r'(\d+)x(\d+)|0', lanes)
        if not (chain.isdigit() and flops.isdigit() and tail.isdigit() and end.isdigit() and match):
            raise InputError(f'{path}:{line_number}: unreadable chain line')
        chain = int(chain)
        lane_count = int(match.group(1)) if match.group(1) else 0
        segment = int(match.group(2)) if match.group(2) else 0
        if lane_count not in (0, LANES):
            raise InputError(f'{path}: chain {chain} runs through {lane_count} lanes')
        if lane_count and segments.get(chain, {}).get('flops') != segment:
            raise InputError(f'{path}: chain {chain} counts {segment} flops a lane, the lane report '
                             f'{segments.get(chain, {}).get("flops")}')
        if int(end) != 1:
            raise InputError(f'{path}: chain {chain} has {end} end flops')
        total = lane_count * segment + int(tail) + int(end)
        if total != int(flops):
            raise InputError(f'{path}: chain {chain} is listed with {flops} flops, its parts add up to {total}')
        if total > CHAIN_LIMIT:
            raise InputError(f'{path}: chain {chain} has {total} flops, over {CHAIN_LIMIT}')
        chains[chain] = {'clock': clock, 'flops': total, 'lanes': lane_count, 'segment': segment,
                         'tail': int(tail)}
    if sorted(chains) != list(range(len(chains))):
        raise InputError(f'{path}: chains are not numbered 0 to {len(chains) - 1}')
    lane_chains = [chain for chain, entry in chains.items() if entry['lanes']]
    if lane_chains != sorted(segments):
        raise InputError(f'{path}: chains {lane_chains} run through the lanes, the lane has segments {sorted(segments)}')
    return chains


def read_order(path, label):
    orders = {}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(rf'{label} (\d+): (scan_in\[\d+\]) (.*) (scan_out\[\d+\])', line.strip())
        if not match:
            raise InputError(f'{path}:{line_number}: unreadable {label} line')
        index = int(match.group(1))
        if match.group(2) != f'scan_in[{index}]' or match.group(4) != f'scan_out[{index}]':
            raise InputError(f'{path}: {label} {index} does not run from scan_in[{index}] to scan_out[{index}]')
        orders[index] = [unescape(name) for name in match.group(3).split()]
    return orders


# DEF

def read_def(path):
    text = read_text(path)
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
    pins = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S)
    if not (units and section and pins):
        raise InputError(f'{path}: no units, components or pins')
    scale = int(units.group(1))
    components = {}
    for statement in section.group(1).split(';'):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r'-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)',
                         statement, re.S)
        if not match:
            if re.match(r'-\s+\S+\s+\S+\s*(\+\s*SOURCE\s+\S+\s*)?$', statement):
                continue
            raise InputError(f'{path}: unreadable component: {statement[:80]}')
        name, cell, x, y, orientation = match.groups()
        components[unescape(name)] = {'cell': cell, 'x': int(x) / scale, 'y': int(y) / scale,
                                      'orientation': orientation}
    pin_places = {}
    for statement in pins.group(1).split(';'):
        match = re.search(r'-\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement, re.S)
        if match:
            pin_places[match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return components, pin_places


def component(components, name, path, kinds, what):
    entry = components.get(name)
    if entry is None:
        raise InputError(f'{path}: {what} {name} is not in the layout')
    if not entry['cell'].startswith(kinds):
        raise InputError(f'{path}: {what} {name} is a {entry["cell"]}')
    return entry


# Constraints

def read_shift_timing(sdc_path, toml_path):
    text = read_text(sdc_path)
    functional = re.search(r'^set functional_core_period ([\d.]+)$', text, re.M)
    periods = re.search(r'if \{\$mode eq "shift"\} \{\s*set core_period ([\d.]+)\s*set register_period ([\d.]+)\s*'
                        r'\} else \{\s*set core_period \$functional_core_period\s*set register_period ([\d.]+)', text)
    block = re.search(r'if \{\$mode eq "shift"\} \{\s*# Shift[^\n]*\n(.*?)\} else \{', text, re.S)
    reset = re.search(r'^set test_reset_bound ([\d.]+)$', text, re.M)
    if not (functional and periods and block and reset):
        raise InputError(f'{sdc_path}: shift clocks, shift port delays or the reset bound not found')
    budgets = {}
    for kind, bound, value in re.findall(r'set_(input|output)_delay \S+ -(max|min) ([\d.]+)', block.group(1)):
        budgets.setdefault((kind, bound), set()).add(float(value))
    if any(len(values) != 1 for values in budgets.values()) or len(budgets) != 4:
        raise InputError(f'{sdc_path}: the shift block does not give every port one budget each way')
    try:
        with open(toml_path, 'rb') as source:
            configuration = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f'{toml_path}: {error}')
    quiet_input = None
    quiet_outputs = {}
    for port in configuration.get('timing', {}).get('port', []):
        names = port['name'] if isinstance(port['name'], list) else [port['name']]
        if 'test_mode' in names and 'input_ns' in port:
            quiet_input = port['input_ns'][1]
        if 'output_ns' in port:
            for name in names:
                if name.startswith('scan_out'):
                    quiet_outputs[name] = port['output_ns'][1]
    if quiet_input is None or 'scan_out*' not in quiet_outputs:
        raise InputError(f'{toml_path}: no test pin budgets outside shift')
    return {
        'shift_period': float(periods.group(1)),
        'register_shift_period': float(periods.group(2)),
        'core_period': float(functional.group(1)),
        'input_max': budgets[('input', 'max')].pop(),
        'input_min': budgets[('input', 'min')].pop(),
        'output_max': budgets[('output', 'max')].pop(),
        'output_min': budgets[('output', 'min')].pop(),
        'reset_bound': float(reset.group(1)),
        'quiet_input': quiet_input,
        'quiet_outputs': quiet_outputs,
    }


# Run logs

def read_log(path, verdict):
    lines = read_text(path).splitlines()
    passed = [line for line in lines if line.strip()]
    if not passed or not re.match(verdict, passed[-1]):
        raise InputError(f'{path}: the run did not pass')
    if any(line.startswith('ERROR') for line in lines):
        raise InputError(f'{path}: the run reported an error')
    return lines


def find(lines, pattern, path, what):
    for line in lines:
        match = re.match(pattern, line)
        if match:
            return match
    raise InputError(f'{path}: no {what}')


def read_runs(arguments):
    bench = read_log(arguments.bench_mbist, r'BENCH PASS$')
    timed = read_log(arguments.bench_faults, r'BENCH PASS$')
    netlist = read_log(arguments.netlist_mbist, r'MBIST PASS: fail bits 0+$')
    runs = {
        'bench_in_flight': int(find(bench, r'FIGURE mbist_cycles (\d+)$', arguments.bench_mbist,
                                    'MBIST figure').group(1)),
        'bench_exact': int(find(timed, r'MBIST run of (\d+) cycles from the start write to the first beat taken',
                                arguments.bench_faults, 'timed MBIST run').group(1)),
        'netlist_total': int(find(netlist, r'MBIST cycles (\d+) \(start request to done read back\)',
                                  arguments.netlist_mbist, 'MBIST cycle count').group(1)),
        'netlist_lanes': int(find(netlist, r'lanes done (\d+) cycles after the start request',
                                  arguments.netlist_mbist, 'lane done count').group(1)),
    }
    stuck = {}
    for path in arguments.netlist_stuck:
        lines = read_log(path, r'MBIST PASS: fail bits [0-9a-f]+$')
        fault = find(lines, r'stuck-at-(\d) at word (\d+) bit (\d+) of table (\d+) \((\S+)\)', path, 'stuck cell')
        bits = int(re.search(r'fail bits ([0-9a-f]+)$', [line for line in lines if line.strip()][-1]).group(1), 16)
        bit = int(fault.group(4))
        if bits != 1 << bit:
            raise InputError(f'{path}: fail bits {bits:04x} for a stuck cell in table {bit}')
        stuck[bit] = fault.group(5)
    if sorted(stuck) != list(range(15)):
        raise InputError(f'stuck-cell runs cover tables {sorted(stuck)}, not 0 to 14')
    return runs, stuck


# Scan chains

def build_chains(arguments, product):
    segments = read_lane_chains(arguments.lane_chains)
    chains = read_top_chains(arguments.top_chains, segments)
    lane_orders = read_order(arguments.lane_order, 'segment')
    top_orders = read_order(arguments.top_order, 'chain')
    lane_parts, _ = read_def(arguments.lane_def)
    top_parts, top_pins = read_def(arguments.top_def)

    # Lane segments, each closed by its lockup latch
    latches = {}
    for segment, entry in segments.items():
        names = lane_orders.get(segment)
        if names is None:
            raise InputError(f'{arguments.lane_order}: segment {segment} is missing')
        latch = names[-1]
        if not lane_parts.get(latch, {}).get('cell', '').startswith(LATCH_CELLS):
            raise InputError(f'{arguments.lane_order}: segment {segment} does not end in a lockup latch '
                             f'({latch} is a {lane_parts.get(latch, {}).get("cell", "name not in the layout")})')
        flops = names[:-1]
        if len(flops) != entry['flops'] or flops[0] != unescape(entry['first']) or flops[-1] != unescape(entry['last']):
            raise InputError(f'{arguments.lane_order}: segment {segment} does not match its report line')
        for name in flops:
            component(lane_parts, name, arguments.lane_def, FLOP_CELLS, 'flop')
        latches[segment] = dict(lane_parts[latch], name=latch)
        entry['names'] = flops

    # Lane places in the top
    lane_places = {}
    for lane in range(LANES):
        place = top_parts.get(f'u_lane{lane}')
        if place is None or place['cell'] != product['lane']:
            raise InputError(f'{arguments.top_def}: u_lane{lane} is not placed')
        if place['orientation'] != 'N':
            raise InputError(f'{arguments.top_def}: u_lane{lane} is placed {place["orientation"]}, not N')
        lane_places[lane] = place

    # Top chains
    for chain, entry in chains.items():
        names = top_orders.get(chain)
        if names is None:
            raise InputError(f'{arguments.top_order}: chain {chain} is missing')
        lane_names = [f'u_lane{lane}:segment{chain}' for lane in range(entry['lanes'])]
        if names[:entry['lanes']] != lane_names:
            raise InputError(f'{arguments.top_order}: chain {chain} does not start with {" ".join(lane_names) or "a top flop"}')
        tail = names[entry['lanes']:-1]
        end = names[-1]
        if len(tail) != entry['tail']:
            raise InputError(f'{arguments.top_order}: chain {chain} has {len(tail)} tail flops, its report line {entry["tail"]}')
        for name in tail:
            component(top_parts, name, arguments.top_def, FLOP_CELLS, 'flop')
        entry['tail_names'] = tail
        entry['end'] = dict(component(top_parts, end, arguments.top_def, FLOP_CELLS, 'end flop'), name=end)
        for pin in (f'scan_in[{chain}]', f'scan_out[{chain}]'):
            if pin not in top_pins:
                raise InputError(f'{arguments.top_def}: pin {pin} is not placed')
        entry['scan_out_place'] = top_pins[f'scan_out[{chain}]']
    return segments, chains, latches, lane_places, lane_parts, top_parts


def flat_order(segments, chains, latches):
    rows = []
    for chain, entry in sorted(chains.items()):
        position = 0
        for lane in range(entry['lanes']):
            for name in segments[chain]['names']:
                position += 1
                rows.append(f'{chain} {position} u_lane{lane}/{name}')
            rows.append(f'{chain} - u_lane{lane}/{latches[chain]["name"]}')
        for name in entry['tail_names'] + [entry['end']['name']]:
            position += 1
            rows.append(f'{chain} {position} {name}')
        if position != entry['flops']:
            raise InputError(f'chain {chain}: {position} flops listed, {entry["flops"]} reported')
    return rows


def build_fail_map(stuck, lane_parts, top_parts, arguments):
    rows = []
    for bit in range(15):
        path = stuck[bit].removeprefix('dut.')
        lane_match = re.fullmatch(r'u_lane(\d)\.(.*)\.u_macro', path)
        top_match = re.fullmatch(r'(.*)\.u_macro', path)
        if lane_match:
            lane, table_path = lane_match.groups()
            instance = f'u_lane{lane}/{table_path}.u_macro'
            component(lane_parts, f'{table_path}.u_macro', arguments.lane_def, ('RM_IHPSG13_2P',), 'macro')
        elif top_match:
            lane, table_path = 'top', top_match.group(1)
            instance = path
            component(top_parts, path, arguments.top_def, ('RM_IHPSG13_1P',), 'macro')
        else:
            raise InputError(f'fail bit {bit}: no macro at {path}')
        if table_path not in TABLE_NAMES:
            raise InputError(f'fail bit {bit}: no table known at {path}')
        rows.append([str(bit), lane, TABLE_NAMES[table_path], f'``{instance}``'])
    return rows


# Document

def table(header, rows):
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines += [f'     - {cell}' for cell in row[1:]]
    return lines + ['']


def write_description(arguments, product, chains, latches, lane_places, timing, runs, fail_map):
    lane_chains = [chain for chain, entry in chains.items() if entry['lanes']]
    top_chains = [chain for chain, entry in chains.items() if not entry['lanes']]
    longest = max(entry['flops'] for entry in chains.values())
    register_chains = [chain for chain, entry in chains.items() if entry['clock'] == 'reg_clk']
    order_name = arguments.order_out.split('/')[-1]
    shift_mhz = 1000.0 / timing['shift_period']
    core_mhz = math.floor(100000.0 / timing['core_period']) / 100
    name = product['name']
    make = f'make {product["option"]}'
    words = product['words']
    run_bound = product['run_bound']
    top_run = MARCH_OPERATIONS * TOP_WORDS
    exact = runs['bench_exact']
    first_lane, last_lane = lane_chains[0], lane_chains[-1]
    quiet_outputs = timing['quiet_outputs']
    register_out = quiet_outputs.get(f'scan_out[{register_chains[0]}]') if register_chains else None

    title = f'{name} test description'
    lines = [
        '.. Generated by scripts/test_description.py from the final layout\'s reports and the MBIST runs '
        f'({make}test-description); do not edit.',
        '',
        title,
        '=' * len(title),
        '',
        f'{name} is tested in two ways. Its 15 SRAMs are tested by one built-in self-test run, started and',
        'read through the register port at the functional clock rate, and its logic through',
        f'{len(chains)} mux-scan chains of at most {longest} flops, shifted at {shift_mhz:g} MHz. The chain figures '
        'and places',
        'below are read from the flow\'s scan reports and the final DEF of each level, the timing from the',
        'constraints and the sign-off configuration, and the MBIST figures from the runs named with them.',
        '',
        'Memory built-in self-test',
        '-------------------------',
        '',
        f'One run tests both ports of the twelve {words}x32 lane macros and the port of the three 64x64 top macros',
        f'with March C- through their BIST ports. ``clk`` runs at its functional rate (at most {core_mhz:g} MHz),',
        '``test_mode`` and ``scan_en`` are low, and both resets are inactive. The register map is in *Maribo-IQC',
        'interface*, Register map.',
        '',
    ]
    lines += table(['step', 'register access', 'detail'], [
        ['start', 'write 1 to ``MBIST_CTRL`` (0x005)',
         'clears ``done`` and the fail bits, sets ``busy``; a start written during a run is ignored'],
        ['wait', 'read ``MBIST_STATUS`` (0x006) until bit 16 (``done``) is 1',
         'bit 17 (``busy``) is 1 and the fail bits read 0 until the run ends; ``STATUS`` bit 3 mirrors ``busy``'],
        ['result', '``MBIST_STATUS`` bits 14:0',
         '0 for a good block; a set bit names a failing macro (see the fail-bit map)'],
    ])
    lines += ['Length of a run', '~~~~~~~~~~~~~~~', '']
    if product is PRODUCTS['base']:
        lines += [
            f'Each lane controller runs 10 March C- operations on {words} words, on port A and then on port B,',
            f'in {number(lane_run(product))} cycles, and the top controller tests its three macros at the same '
            'time in',
        ]
    else:
        lines += [
            f'Each lane controller runs March C- on both ports of its {number(words)}-word macros at once. In each',
            'read-write element one port reads a word while the other writes the word read in the cycle before,',
            'and the w0 element and the last r0 split the words between the ports, so a pass takes',
            f'{number(lane_run(product) // 2)} cycles. The March runs twice, with port B leading the second time, '
            f'in {number(lane_run(product))}',
            'cycles, and the top controller tests its three macros at the same time in',
        ]
    lines += [
        f'{number(top_run)} cycles. Before ``BIST_EN`` rises, the start stops the tone matcher and the',
        'calibration engine, drops input beats, holds register-port table accesses, and waits until the engine',
        'has finished the tones it holds and been idle for 9 cycles, so that the last beat and table access',
        'have reached the macros.',
        '',
        'Counting the cycle in which the start write is executed in the core as cycle 0, a run with no',
        f'calibration update in flight sets ``done`` and clears ``busy`` in cycle {number(exact)}. Beats are',
        f'dropped in cycles 1 to {number(exact - 1)}, and a beat with a frame start is taken again in cycle',
        f'{number(exact)}. With an update in flight, every cycle from cycle 1 on in which the engine still holds',
        'a tone delays the run by one cycle. The engine holds at most two tones, which take up to 12 cycles',
        'to finish unless the collision rule or a repeated word holds it. The specification bounds the run at',
        f'{number(run_bound)} cycles after the start write, '
        + (f'against a limit of {number(RUN_LIMIT)}. A tester' if run_bound < RUN_LIMIT else 'which is also the limit. A tester'),
        'sees a register round trip at each end as well, so the counts that the benches report differ:',
        '',
    ]
    lines += table(['cycles', 'what is counted', 'run'], [
        [number(exact),
         'the exact run with no update in flight, from the cycle in which the start write is executed to the '
         'first beat taken after the run, found as the gap in ``out_valid`` while every cycle offers a beat '
         'with a frame start; the bench fails on any other length',
         f'bench on the RTL, test ``mbist_faults`` (``{make}sim``)'],
        [number(runs['bench_in_flight']),
         'a run started while the engine is still finishing a tone, from the end of the start write\'s '
         'handshake (``reg_ack`` low) to the end of the handshake of the first ``MBIST_STATUS`` read that shows '
         '``done``; it holds the engine\'s remaining work, the register round trip and the polling interval, '
         f'and the bench holds it to {number(run_bound)}. Sign-off reports this figure as the bench\'s '
         'MBIST cycles',
         'bench on the RTL, test ``mbist``'],
        [number(runs['netlist_total']),
         'a run with no update in flight, from the start request (``reg_req`` raised) to the end of the '
         'handshake of the read that shows ``done``; the start is the first request after ``reg_rst_n``, which '
         'the port holds until the core has been idle for 4 ``reg_clk`` cycles. The lanes\' ``bist_done`` pins '
         f'rise {number(runs["netlist_lanes"])} cycles after the request',
         f'netlist bench on the final netlists (``{make}netlist-mbist NETLIST=final``)'],
    ])
    lines += [
        'Fail bits',
        '~~~~~~~~~',
        '',
        'Bit 3l + t of ``MBIST_STATUS`` is lane l\'s table t (A 0, B 1, spur 2), and bits 12 to 14 are the',
        'top\'s macros. The instance names are those of the hand-off\'s flat netlist, with ``/`` between a',
        'lane and its own instance. Every bit was seen set alone when its macro alone had a stuck cell, in the',
        'netlist bench\'s runs on the final netlists.',
        '',
    ]
    lines += table(['bit', 'lane', 'table', 'macro instance'], fail_map)
    lines += [
        'During and after a run',
        '~~~~~~~~~~~~~~~~~~~~~~',
        '',
        'The run destroys every table, so it belongs to power-up or test, and software reloads the tables',
        'afterwards. The bench checks each behaviour below on the RTL, and sign-off runs the same bench on',
        'the netlists.',
        '',
    ]
    lines += table(['event', 'outcome', 'bench test'], [
        ['input beats during the run', 'dropped, with no output, from the cycle after the start write', '``mbist``'],
        ['input beats after the run', 'dropped until the next frame start (``STATUS.locked`` is 0)', '``mbist``'],
        ['register access to a register', 'completes normally', '``mbist``'],
        ['register access to a table', 'waits until the run ends, then completes on the destroyed contents',
         '``mbist``'],
        ['the tables, the reference list and the capture buffer', 'lost; the capture buffer is emptied',
         '``mbist`` (reload of lane 2\'s A table and a full frame)'],
        ['a second start during the run', f'ignored; the run ends as if it had not been written, so a start '
         f'2,000 cycles in does not push the end past {number(RUN_LIMIT)} cycles', '``mbist``'],
        ['a start after a failing run', 'clears the fail bits and ``done``', '``mbist_faults``'],
        ['``rst_n`` during the run', 'ends it on the second rising ``clk`` edge after the fall, with ``BIST_EN`` '
         'falling; ``MBIST_STATUS`` reads 0, and the macro contents are undefined', '``mbist``'],
    ])
    lines += [
        'Scan',
        '----',
        '',
        f'Chains {first_lane} to {last_lane} run from their ``scan_in`` pin through one segment in each lane, '
        '``u_lane0``',
        'to ``u_lane3`` in turn, each segment ending in a lockup latch in its own lane, then through a tail of',
        'top flops to an end flop next to the ``scan_out`` pin. '
        f'Chains {top_chains[0]} to {top_chains[-1]} hold only top flops and end the same way.',
        f'{"Chain " + str(register_chains[0]) + " shifts on ``reg_clk``, the others on ``clk``." if register_chains else ""}',
        f'The flop-by-flop order is in the companion file *{order_name}*, generated with this description. Its',
        'lines read chain, position and instance, where position 1 is the flop next to ``scan_in`` and a',
        'lockup latch stands as ``-``, since it holds no bit of its own.',
        '',
    ]
    chain_rows = []
    for chain, entry in sorted(chains.items()):
        position = 0
        cells = [str(chain), entry['clock'], str(entry['flops'])]
        for lane in range(LANES):
            if entry['lanes']:
                cells.append(f'{entry["segment"]} flops ({position + 1} to {position + entry["segment"]}), '
                             f'``{latches[chain]["name"]}``')
                position += entry['segment']
            else:
                cells.append('\\-')
        cells.append(f'{entry["tail"]} flops ({position + 1} to {position + entry["tail"]})')
        position += entry['tail']
        cells.append(f'{position + 1}, ``{entry["end"]["name"]}``')
        chain_rows.append(cells)
    lines += table(['chain', 'clock', 'flops', 'u_lane0', 'u_lane1', 'u_lane2', 'u_lane3', 'top tail', 'end flop'],
                   chain_rows)
    lines += [
        'Each chain enters and leaves at its own ``scan_in`` and ``scan_out`` pin. The lane columns give the',
        'positions of the segment\'s flops and the lockup latch that ends it.',
        '',
        'Lockup latches',
        '~~~~~~~~~~~~~~',
        '',
        'Each latch is open while its lane\'s clock is low, so the last flop of a segment hands its bit to the',
        'next lane half a cycle later whatever the skew between the lanes. The latches add no shift cycle.',
        'Places are the cell origins in um, in the lane from its final DEF, and on the die from the lane',
        'origins in the top\'s final DEF (every lane in orientation N, at y = '
        f'{microns(lane_places[0]["y"])}).',
        '',
    ]
    latch_rows = []
    for segment, latch in sorted(latches.items()):
        cells = [f'``{latch["name"]}``', str(segment), latch['cell'], f'{microns(latch["x"])}, {microns(latch["y"])}']
        cells += [microns(lane_places[lane]['x'] + latch['x']) for lane in range(LANES)]
        cells.append(microns(lane_places[0]['y'] + latch['y']))
        latch_rows.append(cells)
    lines += table(['latch', 'chain', 'cell', 'in the lane (x, y)', 'die x, u_lane0', 'u_lane1', 'u_lane2', 'u_lane3',
                    'die y'], latch_rows)
    lines += [
        'End flops',
        '~~~~~~~~~',
        '',
        'The end flop is a plain rising-edge flop next to the pin, which keeps the lockup latch\'s half-cycle',
        'launch off the pin\'s budget. Places are in um on the die.',
        '',
    ]
    end_rows = []
    for chain, entry in sorted(chains.items()):
        end = entry['end']
        end_rows.append([str(chain), f'``{end["name"]}``', end['cell'], f'{microns(end["x"])}, {microns(end["y"])}',
                         f'{microns(entry["scan_out_place"][0])}, {microns(entry["scan_out_place"][1])}'])
    lines += table(['chain', 'end flop', 'cell', 'place', '``scan_out`` pin'], end_rows)
    lines += [
        'Protocol',
        '~~~~~~~~',
        '',
        '``test_mode`` is held high for the whole scan test, and ``scan_en`` selects shift (1) or capture (0).',
        'With ``test_mode`` high every asynchronous reset comes straight from the ``rst_n`` pin, past the',
        'synchronizers, and every SRAM read-data capture flop loads 0, so capture loads no unknown from the',
        'memories.',
        '',
    ]
    lines += table(['phase', '``test_mode``', '``scan_en``', '``rst_n``, ``reg_rst_n``', 'clocks'], [
        ['load and unload', '1', '1', '1', f'{longest} pulses of ``clk`` and ``reg_clk``, at most {shift_mhz:g} MHz'],
        ['capture', '1', '0', '1', f'one pulse of ``clk`` or of ``reg_clk``, {timing["core_period"]:g} ns after the last '
         'shift edge'],
        ['functional', '0', '0', 'as in operation', 'free running'],
    ])
    lines += [
        f'A bit applied to ``scan_in`` before shift edge 1 is on ``scan_out`` after edge L of a chain of L',
        'flops. After a capture the end flop\'s bit is on ``scan_out`` at once, and the bit at position p',
        f'follows after L - p shift edges. Unloading one pattern and loading the next take {longest} edges',
        'together, since the chains shift in and out at once.',
        '',
        '``rst_n`` and ``reg_rst_n`` must stay high through shift and capture. In ``test_mode`` a low ``rst_n``',
        'clears every flop with a reset at once, and a low ``reg_rst_n`` holds the two reset synchronizer',
        f'flops of the register port{f" in chain {register_chains[0]}" if register_chains else ""}. '
        f'The constraints bound ``rst_n`` to every reset pin at {timing["reset_bound"]:g} ns, so after',
        f'it rises the tester waits at least that long before the next clock edge. Neither reset is used by',
        'the scan patterns, and no test covers a reset pulse in ``test_mode``. Shift and capture load the table',
        'port registers and the MBIST controllers with pattern bits, which drive the SRAM pins, so the tables',
        'must be loaded again after a scan test, with ``rst_n`` held low for at least 2 ``clk`` cycles after',
        '``test_mode`` falls.',
        '',
        'The paths between ``clk`` and ``reg_clk`` have no hold check in any mode, so a capture pulses one of',
        'the two clocks, or the pattern generator treats the flops fed across the boundary as unknown.',
        '',
        'Pin timing in shift',
        '~~~~~~~~~~~~~~~~~~~',
        '',
        f'Both clocks run at {shift_mhz:g} MHz ({timing["shift_period"]:g} ns) in shift. They need no phase '
        'relation, since no chain',
        'crosses between them, and the scan bench runs them in phase. Every port is timed against its chain\'s',
        f'clock with {timing["input_max"]:g} ns each way, counted from the clock at the block\'s registers '
        '(its mean arrival), as in',
        '*Integration notes*, Constraints.',
        '',
    ]
    lines += table(['pin', 'budget in shift', 'tester'], [
        ['``scan_in``', f'input delay {timing["input_min"]:g} to {timing["input_max"]:g} ns',
         f'changes ``scan_in`` after a rising edge and at most {timing["input_max"]:g} ns after it'],
        ['``scan_out``', f'output delay {timing["output_min"]:g} to {timing["output_max"]:g} ns',
         f'strobes ``scan_out`` from {timing["shift_period"] - timing["output_max"]:g} ns after a rising edge '
         'up to the next one'],
        ['``test_mode``', 'static in shift and in capture', 'holds it high through the scan test'],
        ['``scan_en``', 'static in shift, and low for the capture edge alone',
         f'settles it at least {timing["shift_period"] / 2:g} ns before each shift edge, and drops it within '
         f'{timing["quiet_input"]:g} ns after the last shift edge of a load, as the scan bench does'],
    ])
    lines += [
        f'Outside shift, sign-off gives ``test_mode``, ``scan_en`` and ``scan_in`` an input budget of',
        f'{timing["quiet_input"]:g} ns, since they hold still, and ``scan_out`` an output budget of '
        f'{quiet_outputs["scan_out*"]:g} ns'
        + (f' ({register_out:g} ns for chain {register_chains[0]})' if register_out is not None else '')
        + ', since it carries no',
        'function there.',
        '',
        'Checks',
        '~~~~~~',
        '',
        'The scan bench shifts alternating bits, a walking one, a walking zero and random bits through every',
        'chain of the final netlists, with lanes 1 to 3 clocked 0.7 ns, 1.4 ns and 2.1 ns after lane 0, and',
        'checks that each stream leaves after exactly as many edges as its chain has flops',
        f'(``{make}netlist-shift SCAN_STAGE=final``). A capture with every SRAM output unknown then shifts out',
        f'every flop and finds no unknown (``{make}netlist-capture SCAN_STAGE=final``). Both read the same',
        'reports as this description. The scan bench runs the two clocks in phase, gives the capture edge',
        f'{timing["core_period"]:g} ns after the last shift edge with ``scan_en`` low for it alone, and does not',
        'check captured values, so patterns from a pattern generator are not simulated here.',
    ]
    with open(arguments.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    for option in ('lane-chains', 'lane-order', 'lane-def', 'top-chains', 'top-order', 'top-def', 'sdc',
                   'signoff', 'bench-mbist', 'bench-faults', 'netlist-mbist', 'out', 'order-out'):
        parser.add_argument(f'--{option}', required=True)
    parser.add_argument('--netlist-stuck', nargs='+', required=True)
    parser.add_argument('--product', choices=PRODUCTS, default='base')
    arguments = parser.parse_args()
    product = PRODUCTS[arguments.product]

    try:
        segments, chains, latches, lane_places, lane_parts, top_parts = build_chains(arguments, product)
        timing = read_shift_timing(arguments.sdc, arguments.signoff)
        runs, stuck = read_runs(arguments)
        rows = flat_order(segments, chains, latches)
        fail_map = build_fail_map(stuck, lane_parts, top_parts, arguments)
    except InputError as error:
        sys.exit(f'test description: {error}')

    for path in (arguments.out, arguments.order_out):
        os.makedirs(os.path.dirname(path) or '.', exist_ok=True)
    with open(arguments.order_out, 'w') as out:
        out.write('# Generated by scripts/test_description.py from the flow\'s scan reports '
                  f'(make {product["option"]}test-description); do not edit.\n')
        out.write('# chain position instance\n')
        out.write('\n'.join(rows) + '\n')
    write_description(arguments, product, chains, latches, lane_places, timing, runs, fail_map)


if __name__ == '__main__':
    main()
