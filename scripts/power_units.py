#!/usr/bin/env python3
"""Power of one level by unit, from sign-off's per-instance report and final netlist."""

import argparse
import csv
import re
import sys
from collections import defaultdict

# Named cells that the flow adds, by instance name
ADDED = [
    (re.compile(r"^spare_"), "spare cells"),
    (re.compile(r"^(scan_lockup_|scan_end_)"), "scan lockup latches"),
]

# Units shown together
GROUPS = [
    (re.compile(r"^u_\w*reset\w*$"), "reset synchronizers"),
    (re.compile(r"^u_lane\d+$"), "drivers of the lanes' pins"),
]
FILL = re.compile(r"^sg13g2_(fill|decap|antenna)")
CELL = re.compile(r"^sg13g2_")


def read_liberty(paths):
    """Direction and clock flag of every pin and bus, by cell: {cell: {pin: [direction, clock]}}."""
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;')
    for path in paths:
        stack = []
        text = re.sub(r"/\*.*?\*/", "", open(path, errors="replace").read(), flags=re.S)
        for found in token.finditer(text):
            if found.group(1):
                kind, name = found.group(1), found.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cells[name] = {}
                continue
            if found.group(0) == "}":
                if stack:
                    stack.pop()
                continue
            if not stack or stack[-1][0] not in ("pin", "bus"):
                continue
            cell = next((name for kind, name in reversed(stack) if kind == "cell"), None)
            if cell is None:
                continue
            buses = [name for kind, name in stack if kind == "bus"]
            base = buses[0] if buses else re.sub(r"\[.*$", "", stack[-1][1])
            entry = cells[cell].setdefault(base, ["input", False])
            attribute, value = found.group(3), found.group(4).strip()
            if attribute == "direction" and (stack[-1][0] == "bus" or not buses):
                entry[0] = value
            elif attribute == "clock" and value == "true":
                entry[1] = True
    if not cells:
        sys.exit("no cells read from the Liberty files")
    return cells


def milliwatts(watts, places):
    return f"{round(watts * 1e3, places) + 0.0:.{places}f}"


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    """Ports and instances of a flat netlist: [(cell, name, {pin: [nets]})], one net a bit."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    vectors = {}
    ports = set()
    instances = []
    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    declaration = re.compile(r"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)
    instance = re.compile(r"^(" + identifier + r")\s*(" + identifier + r")\s*\((.*)\)$", re.S)
    for statement in text.split(";"):
        statement = re.sub(r"^endmodule\b", "", statement.strip()).strip()
        if not statement or statement.startswith("module"):
            continue
        found = declaration.match(statement)
        if found:
            kind, high, low, names = found.groups()
            for name in (clean(name) for name in names.split(",")):
                bits = [name]
                if high is not None:
                    vectors[name] = list(range(min(int(high), int(low)), max(int(high), int(low)) + 1))
                    bits = [f"{name}[{bit}]" for bit in vectors[name]]
                if kind != "wire":
                    ports.update(bits)
            continue
        found = instance.match(statement)
        if not found:
            sys.exit(f"{path}: unreadable statement: {statement[:80]}")
        cell, name, body = clean(found.group(1)), clean(found.group(2)), found.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            expression = expression.strip()
            parts = re.findall(r"\\\S+\s|[^,{}\s]+", expression + " ") if expression.startswith("{") else [expression]
            nets = []
            for part in (clean(part) for part in parts if part.strip()):
                if re.match(r"^\d+'[bh]", part):
                    continue
                if re.search(r"\[\d+:\d+\]$", part):
                    sys.exit(f"{path}: a part-select, which this reader does not follow: {part}")
                if part in vectors:
                    nets.extend(f"{part}[{bit}]" for bit in reversed(vectors[part]))
                else:
                    nets.append(part)
            pins[pin] = nets
        instances.append((cell, name, pins))
    if not instances:
        sys.exit(f"no instances read from {path}")
    return ports, instances


def named_unit(name, sequential):
    """Unit of an instance by its name: the first level of hierarchy, the level's own registers, or
    None for a cell that only its connections place."""
    for pattern, unit in ADDED:
        if pattern.match(name):
            return unit
    if "." in name:
        unit = re.sub(r"\[\d+\]$", "", name.split(".")[0])
        return next((group for pattern, group in GROUPS if pattern.match(unit)), unit)
    return "own" if sequential else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = read_liberty(arguments.liberty)
    ports, instances = read_netlist(arguments.netlist)

    power = {}
    with open(arguments.instances) as table:
        rows = list(csv.reader(table, delimiter="\t"))
    if not rows or rows[0][:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"{arguments.instances}: not a per-instance power table")
    for fields in rows[1:]:
        if len(fields) != 6:
            sys.exit(f"{arguments.instances}: unreadable line: {fields}")
        power[fields[0]] = (fields[1], [float(value) for value in fields[2:]])

    # Connectivity
    cell_of = {}
    drivers = defaultdict(list)
    loads = defaultdict(list)
    missing = set()
    for cell, name, pins in instances:
        cell_of[name] = cell
        if cell not in library:
            missing.add(cell)
            continue
        for pin, nets in pins.items():
            if pin not in library[cell]:
                sys.exit(f"pin {pin} of {cell} is not in the Liberty files")
            direction, clock = library[cell][pin]
            for net in nets:
                if direction == "output":
                    drivers[net].append(name)
                else:
                    loads[net].append((name, clock))
    if missing:
        sys.exit("cells without Liberty: " + " ".join(sorted(missing)))
    # The netlist leaves out fill cells alone
    unknown = sorted(set(cell_of) - set(power)) + sorted(name for name, (cell, _) in power.items()
                                                         if name not in cell_of and not FILL.match(cell))
    if unknown:
        sys.exit(f"{len(unknown)} instances differ between the power table and the netlist, e.g. {unknown[0]}")

    def sequential(cell):
        return not CELL.match(cell) or any(clock for _, clock in library[cell].values())

    def endpoint(name):
        cell = cell_of[name]
        return sequential(cell) or (named_unit(name, False) is not None and not FILL.match(cell))

    outputs = {}
    inputs = {}
    for cell, name, pins in instances:
        outputs[name] = [net for pin, nets in pins.items() if library[cell][pin][0] == "output" for net in nets]
        inputs[name] = [net for pin, nets in pins.items() if library[cell][pin][0] != "output" for net in nets]

    def unit_of_endpoint(name):
        cell = cell_of[name]
        if not CELL.match(cell) and "." not in name:
            return next((group for pattern, group in GROUPS if pattern.match(name)), name)
        return named_unit(name, True)

    forward_memo = {}

    def forward(name):
        # Endpoints that a flat cell reaches through flat cells: (unit, instance) pairs,
        # with "clock" as the unit where the endpoint is reached at a clock pin
        if name in forward_memo:
            return forward_memo[name]
        forward_memo[name] = frozenset()
        reached = set()
        for net in outputs[name]:
            for load, clock in loads.get(net, []):
                if endpoint(load):
                    reached.add(("clock" if clock else unit_of_endpoint(load), load))
                else:
                    reached |= forward(load)
            if net in ports:
                reached.add(("port", net))
        forward_memo[name] = frozenset(reached)
        return forward_memo[name]

    backward_memo = {}

    def backward(name):
        if name in backward_memo:
            return backward_memo[name]
        backward_memo[name] = frozenset()
        reached = set()
        for net in inputs[name]:
            for driver in drivers.get(net, []):
                if endpoint(driver):
                    reached.add((unit_of_endpoint(driver), driver))
                else:
                    reached |= backward(driver)
        backward_memo[name] = frozenset(reached)
        return backward_memo[name]

    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    methods = defaultdict(lambda: [0, 0.0])

    def add(unit, share, values, method):
        entry = units[unit]
        entry[0] += share
        for index in range(4):
            entry[index + 1] += share * values[index]
        methods[method][0] += share
        methods[method][1] += share * values[3]

    for name, (cell, values) in power.items():
        if not CELL.match(cell):
            add(f"macro {name}", 1.0, values, "by name")
            continue
        if FILL.match(cell):
            add("fill, tap and antenna", 1.0, values, "by cell")
            continue
        unit = named_unit(name, sequential(cell))
        if unit is not None:
            add(unit, 1.0, values, "by name")
            continue
        reached = forward(name)
        data = [unit for unit, _ in reached if unit not in ("clock", "port")]
        if reached and all(unit == "clock" for unit, _ in reached):
            add("clock tree", 1.0, values, "clock tree, by its loads")
            continue
        method = "by the registers it feeds"
        if not data:
            data = [unit for unit, _ in backward(name)]
            method = "by the registers that feed it"
        if not data:
            add("not attributed", 1.0, values, "not attributed")
            continue
        counts = defaultdict(int)
        for unit in data:
            counts[unit] += 1
        total = sum(counts.values())
        for unit, count in sorted(counts.items()):
            add(unit, count / total, values, method)

    with open(arguments.out, "w") as out:
        out.write("unit\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for unit, (count, internal, switching, leakage, total) in sorted(units.items(), key=lambda item: -item[1][4]):
            label = f"{arguments.level} (own registers and logic)" if unit == "own" else unit
            out.write(f"{label}\t{count:.0f}\t{milliwatts(internal, 4)}\t{milliwatts(switching, 4)}\t"
                      f"{milliwatts(leakage, 5)}\t{milliwatts(total, 4)}\n")
        for method, (count, total) in sorted(methods.items()):
            out.write(f"# method\t{method}\t{count:.0f}\t{milliwatts(total, 4)}\n")
    print(f"units of {arguments.level} written")


if __name__ == "__main__":
    main()
