#!/usr/bin/env python3
"""Power of the workload run by window, at the lane and at the top, with its check."""

import argparse
import csv
import json
import os
import sys

PRODUCTS = {"base": ("iqc_lane", "maribo_iqc"), "4k": ("iqc_lane_4k", "maribo_iqc_4k")}
LANE, TOP = PRODUCTS["base"]
LANES = 4
WINDOWS = ("frames", "before", "after")
CLASSES = ("clock", "sequential", "combinational", "macro", "internal", "switching", "leakage")


def read_windows(path):
    """Frames, before and after windows of each level, in ns, from the monitor's lines."""
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        sys.exit(f"no window file {path}: run the workload with the frame monitor first")
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] == "WINDOW" and words[1] in (LANE, TOP):
            found[words[1]] = (float(words[2]), float(words[3]))
        elif len(words) == 3 and words[:2] == ["WINDOW", "end"]:
            found["end"] = float(words[2])
        else:
            sys.exit(f"{path}: unreadable line: {line}")
    for key in (LANE, TOP, "end"):
        if key not in found:
            sys.exit(f"{path}: no window of {key}")
    end = found["end"]
    windows = {"end": end}
    for level in (LANE, TOP):
        start, stop = found[level]
        if not 0.0 < start < stop < end:
            sys.exit(f"{path}: the frames of {level} run from {start} to {stop} ns, outside a run of {end} ns")
        windows[level] = {"frames": (start, stop), "before": (0.0, start), "after": (stop, end)}
    return windows


def write_config(arguments):
    windows = read_windows(arguments.windows)
    start, stop = windows[arguments.level][arguments.window]
    values = {"@WINDOW@": arguments.window, "@FROM_NS@": f"{start:.3f}", "@TO_NS@": f"{stop:.3f}"}
    if arguments.lane_report:
        lane = read_report(arguments.lane_report)
        values["@LANE_MW@"] = repr(figure(lane, "power_mw", arguments.lane_report))
    text = open(arguments.template).read()
    for key, value in values.items():
        text = text.replace(key, value)
    if "@" in text:
        sys.exit(f"{arguments.template}: a field was left unfilled")
    with open(arguments.out, "w") as out:
        out.write(f"# Written by scripts/power_windows.py from {arguments.template}\n")
        out.write(text)


def read_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"no readable report {path}: {error}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        sys.exit(f"{path}: the power check did not pass")
    return report


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        sys.exit(f"{path}: no figure {name}")
    return float(value)


def figures(path):
    report = read_report(path)
    values = {name: figure(report, f"{name}_power_mw", path) for name in CLASSES}
    values["power"] = figure(report, "power_mw", path)
    values["ns"] = figure(report, "workload_ns", path)
    values["verdict"] = report.get("verdict", "")
    values["inputs"] = report.get("inputs", {})
    return values


def macro_power(path):
    """Power of the SRAM macros in a per-instance table, mW."""
    total = 0.0
    with open(path) as table:
        for fields in csv.reader(table, delimiter="\t"):
            if len(fields) == 6 and fields[1].startswith("RM_"):
                total += float(fields[5]) * 1e3
    return total


def combine(parts):
    """Figures of several intervals joined by energy."""
    length = sum(part["ns"] for part in parts)
    joined = {"ns": length}
    for name in CLASSES + ("power",):
        joined[name] = sum(part[name] * part["ns"] for part in parts) / length
    return joined


def read_units(path):
    units = {}
    methods = {}
    try:
        rows = list(csv.reader(open(path), delimiter="\t"))
    except OSError:
        sys.exit(f"no unit table {path}")
    for fields in rows[1:]:
        if fields[0] == "# method":
            methods[fields[1]] = (float(fields[2]), float(fields[3]))
        elif len(fields) == 6:
            units[fields[0]] = float(fields[5])
        else:
            sys.exit(f"{path}: unreadable line: {fields}")
    return units, methods


def summary(arguments):
    windows = read_windows(arguments.windows)
    tolerance = arguments.tolerance_pct
    runs = {}
    for level, signoff in ((LANE, arguments.lane_signoff), (TOP, arguments.top_signoff)):
        runs[level] = {"whole": figures(os.path.join(signoff, "report.json"))}
        for window in WINDOWS:
            runs[level][window] = figures(os.path.join(arguments.runs, f"{level}-{window}", "report.json"))
        runs[level]["rest"] = combine([runs[level]["before"], runs[level]["after"]])
    failures = []
    lines = []

    def check(passed, text):
        lines.append(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            failures.append(text)

    # Windows against the run
    for level in (LANE, TOP):
        whole = runs[level]["whole"]
        check(abs(windows["end"] - whole["ns"]) < 0.01,
              f"{level} monitor's run ends at {windows['end']:.3f} ns, sign-off's workload at {whole['ns']:.3f} ns")
        for window in WINDOWS:
            start, stop = windows[level][window]
            measured = runs[level][window]["ns"]
            check(abs(measured - (stop - start)) < 0.01,
                  f"{level} {window}: sign-off counted {measured:.3f} ns of the window's {stop - start:.3f} ns")
            shared = set(whole["inputs"]) & set(runs[level][window]["inputs"])
            changed = sorted(path for path in shared if whole["inputs"][path] != runs[level][window]["inputs"][path])
            check(shared and not changed,
                  f"{level} {window}: {len(shared)} inputs shared with sign-off's run, "
                  f"{len(changed)} changed{': ' + changed[0] if changed else ''}")

    # Each lane at its own run of the same window
    for window in ("whole",) + WINDOWS:
        folder = arguments.top_signoff if window == "whole" else os.path.join(arguments.runs, f"{TOP}-{window}")
        lanes = runs[TOP][window]["macro"] - macro_power(os.path.join(folder, "power", "instances.tsv"))
        expected = LANES * runs[LANE][window]["power"]
        check(abs(lanes - expected) <= 1e-4 * expected,
              f"{TOP} {window}: lanes count {lanes:.4f} mW, {LANES} x the lane's {runs[LANE][window]['power']:.4f} mW")

    # Frames and rest weighted by length against the whole run
    for level, name, value in ((LANE, LANE, lambda run: run["power"]),
                               (TOP, f"{TOP}, the block", lambda run: run["power"]),
                               (TOP, f"{TOP}, own instances",
                                lambda run: run["internal"] + run["switching"] + run["leakage"])):
        frames, rest, whole = runs[level]["frames"], runs[level]["rest"], runs[level]["whole"]
        total = (value(frames) * frames["ns"] + value(rest) * rest["ns"]) / (frames["ns"] + rest["ns"])
        difference = 100.0 * (total - value(whole)) / value(whole)
        check(abs(frames["ns"] + rest["ns"] - whole["ns"]) < 0.01 and abs(difference) <= tolerance,
              f"{name}: frames and rest weighted {total:.3f} mW, whole run {value(whole):.3f} mW, "
              f"{difference:+.3f}% (limit {tolerance:g}%)")

    # Report
    out = open(arguments.out, "w")
    out.write("Power of the workload run by window, typical corner\n\n")
    out.write(f"Run of {windows['end']:.3f} ns at the core period of {arguments.period_ns} ns, "
              f"{windows['end'] / arguments.period_ns:.1f} cycles. Whole run from sign-off's runs, verdicts "
              f"{runs[LANE]['whole']['verdict']} ({LANE}) and {runs[TOP]['whole']['verdict']} ({TOP}).\n\n")
    out.write(f"{'level':10} {'window':7} {'from ns':>10} {'to ns':>10} {'length ns':>10} {'cycles':>7}\n")
    for level in (LANE, TOP):
        for window in WINDOWS:
            start, stop = windows[level][window]
            out.write(f"{level:10} {window:7} {start:10.3f} {stop:10.3f} {stop - start:10.3f} "
                      f"{(stop - start) / arguments.period_ns:7.1f}\n")
    out.write("\nThe frames run from the cycle of the first beat with its frame start at the level's pins to the\n"
              "last cycle with a valid result. The rest is the two intervals outside them, joined by energy.\n")

    out.write("\nPower by window, mW\n\n")
    out.write(f"{'':32} {'whole':>9} {'frames':>9} {'rest':>9} {'before':>9} {'after':>9}\n")
    order = ("whole", "frames", "rest", "before", "after")
    rows = [
        ("lane (each of four)", lambda window: runs[LANE][window]["power"]),
        ("top, own instances", lambda window: runs[TOP][window]["internal"] + runs[TOP][window]["switching"]
         + runs[TOP][window]["leakage"]),
        ("top, 64x64 macros", lambda window: runs[TOP][window]["macro"] - LANES * runs[LANE][window]["power"]),
        ("four lanes", lambda window: LANES * runs[LANE][window]["power"]),
        ("block", lambda window: runs[TOP][window]["power"]),
        ("lanes' share of the block, %", lambda window: 100.0 * LANES * runs[LANE][window]["power"]
         / runs[TOP][window]["power"]),
    ]
    for label, value in rows:
        out.write(f"{label:32} " + " ".join(f"{value(window):9.3f}" for window in order) + "\n")
    out.write(f"{'block energy, nJ':32} "
              + " ".join(f"{runs[TOP][window]['power'] * runs[TOP][window]['ns'] / 1000.0:9.1f}" for window in order)
              + "\n")

    out.write("\nFrames and rest weighted by length against the whole run, by class, mW\n\n")
    out.write(f"{'class':16} {'lane':>9} {'':>8} {'top':>9} {'':>8}\n")
    for name in CLASSES + ("power",):
        label = "total" if name == "power" else name
        out.write(f"{label:16}")
        for level in (LANE, TOP):
            frames, rest, whole = runs[level]["frames"], runs[level]["rest"], runs[level]["whole"]
            total = (frames[name] * frames["ns"] + rest[name] * rest["ns"]) / (frames["ns"] + rest["ns"])
            share = 100.0 * (total - whole[name]) / whole[name] if whole[name] else 0.0
            out.write(f" {total - whole[name]:+9.4f} {share:+7.2f}%")
        out.write("\n")

    for level, title in ((LANE, "Lane by class, mW"), (TOP, "Top by class, mW (the top's own instances; macro includes the four lanes)")):
        out.write(f"\n{title}\n\n")
        out.write(f"{'class':16} " + " ".join(f"{window:>9}" for window in order) + "\n")
        for name in CLASSES + ("power",):
            label = "total" if name == "power" else name
            out.write(f"{label:16} " + " ".join(f"{runs[level][window][name]:9.3f}" for window in order) + "\n")

    out.write("\nUnits come from the per-instance power tables and the final netlists. A cell with a hierarchical\n"
              "name belongs to the first level of its name, a register without one to its level's own line, and a\n"
              "macro to a line of its own. Every other cell is placed by the registers, macros and clock pins that\n"
              "it reaches through such cells: the clock tree when it reaches clock pins alone, else shared over the\n"
              "units of the registers and macros that it feeds, in proportion to their number, else over those of\n"
              "the registers that drive it. A cell that reaches none of these is not attributed.\n")
    for level in (LANE, TOP):
        tables = {}
        for window in ("whole",) + WINDOWS:
            tables[window] = read_units(os.path.join(arguments.units, f"{level}-{window}.tsv"))
        units = {}
        for window in ("whole", "frames"):
            units[window] = tables[window][0]
        before, after = tables["before"][0], tables["after"][0]
        lengths = {window: runs[level][window]["ns"] for window in WINDOWS}
        units["rest"] = {name: (before.get(name, 0.0) * lengths["before"] + after.get(name, 0.0) * lengths["after"])
                         / (lengths["before"] + lengths["after"]) for name in set(before) | set(after)}
        out.write(f"\n{level} by unit, mW\n\n")
        out.write(f"{'unit':44} {'whole':>9} {'share':>7} {'frames':>9} {'rest':>9}\n")
        whole_total = sum(units["whole"].values())
        if level == TOP:
            for window in ("whole", "frames", "rest"):
                for lane in range(LANES):
                    units[window].pop(f"macro u_lane{lane}", None)
        for name, value in sorted(units["whole"].items(), key=lambda item: -item[1]):
            if value == 0.0 and units["frames"].get(name, 0.0) == 0.0 and name != "not attributed":
                continue
            out.write(f"{name:44} {value:9.4f} {100.0 * value / whole_total:6.1f}% "
                      f"{units['frames'].get(name, 0.0):9.4f} {units['rest'].get(name, 0.0):9.4f}\n")
        if level == TOP:
            lane = {window: runs[LANE][window]["power"] for window in ("whole", "frames", "rest")}
            out.write(f"{'u_lane0 to u_lane3, each at its lane run':44} {LANES * lane['whole']:9.4f} "
                      f"{'':>7} {LANES * lane['frames']:9.4f} {LANES * lane['rest']:9.4f}\n")
        out.write(f"{'sum of the per-instance table':44} {whole_total:9.4f}\n")
        out.write("\nHow the whole run's cells were attributed\n\n")
        for method, (count, power) in sorted(tables["whole"][1].items()):
            out.write(f"  {method:36} {count:8.0f} cells {power:9.4f} mW\n")

    out.write("\nChecks\n\n")
    out.write("\n".join(lines) + "\n")
    out.close()
    print("\n".join(lines))
    if failures:
        print(f"power windows: {len(failures)} checks failed")
        sys.exit(1)
    print("power windows: pass")


def main():
    global LANE, TOP
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    config = commands.add_parser("config", help="a window's configuration from its template")
    config.add_argument("--template", required=True)
    config.add_argument("--windows", required=True)
    config.add_argument("--level", required=True)
    config.add_argument("--window", required=True, choices=WINDOWS)
    config.add_argument("--lane-report", help="the lane's run of the same window, for the top")
    config.add_argument("--out", required=True)
    config.add_argument("--product", choices=PRODUCTS, default="base")
    report = commands.add_parser("summary", help="the summary of every window, with its checks")
    report.add_argument("--windows", required=True)
    report.add_argument("--lane-signoff", required=True)
    report.add_argument("--top-signoff", required=True)
    report.add_argument("--runs", required=True)
    report.add_argument("--units", required=True)
    report.add_argument("--period-ns", type=float, required=True)
    report.add_argument("--tolerance-pct", type=float, default=1.0)
    report.add_argument("--out", required=True)
    report.add_argument("--product", choices=PRODUCTS, default="base")
    arguments = parser.parse_args()
    LANE, TOP = PRODUCTS[arguments.product]
    if arguments.command == "config":
        if arguments.level not in (LANE, TOP):
            sys.exit(f"level {arguments.level} is neither {LANE} nor {TOP}")
        if arguments.level == TOP and not arguments.lane_report:
            sys.exit("the top's window needs the lane's run of the same window")
        write_config(arguments)
    else:
        summary(arguments)


if __name__ == "__main__":
    main()
