#!/usr/bin/env python3
"""Flow slack against sign-off slack at the flow's worst endpoints of a level."""

import argparse
import csv
import glob
import os
import re
import sys

ROW = re.compile(r"^(\S+)(?: \((\S+)\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")


def flow_ends(path):
    """Endpoints of a -format end report: name, actual delay and slack."""
    ends = {}
    with open(path) as report:
        for line in report:
            found = ROW.match(line.strip())
            if not found:
                continue
            name, _, _, actual, slack = found.group(1, 2, 3, 4, 5)
            slack = float(slack)
            if name not in ends or slack < ends[name][1]:
                ends[name] = (float(actual), slack)
    if not ends:
        sys.exit(f"no endpoints read from {path}")
    return ends


def signoff_slacks(folder, modes, corner, side):
    """Worst slack of every endpoint over the given modes, from sign-off's tables."""
    slacks = {}
    for mode in modes:
        tables = glob.glob(os.path.join(folder, mode, corner + "*", "sta.tsv"))
        if len(tables) != 1:
            sys.exit(f"no single sign-off table for {mode} at {corner} under {folder}")
        with open(tables[0]) as table:
            for fields in csv.reader(table, delimiter="\t"):
                if len(fields) < 6 or fields[0] != "slack" or fields[1] != side:
                    continue
                end, slack = fields[5], float(fields[4])
                if end not in slacks or slack < slacks[end][0]:
                    slacks[end] = (slack, mode)
    return slacks


def compare(title, ends, slacks, count, tolerance_ps, tolerance_pct, out):
    worst = sorted(ends.items(), key=lambda item: item[1][1])[:count]
    out.write(f"\n{title}\n\n")
    out.write(f"{'endpoint':58} {'flow':>8} {'sign-off':>8} {'mode':>8} {'diff':>7} {'limit':>6}\n")
    misses = 0
    differences = []
    for name, (actual, slack) in worst:
        limit = max(tolerance_ps / 1000.0, tolerance_pct / 100.0 * abs(actual))
        if name not in slacks:
            out.write(f"{name[:58]:58} {slack:8.3f} {'none':>8} {'':>8} {'':>7} {limit:6.3f}  MISS\n")
            misses += 1
            continue
        signed, mode = slacks[name]
        difference = slack - signed
        differences.append(difference)
        verdict = "" if abs(difference) <= limit else "  MISS"
        misses += bool(verdict)
        out.write(f"{name[:58]:58} {slack:8.3f} {signed:8.3f} {mode:>8} {difference:+7.3f} {limit:6.3f}{verdict}\n")
    spread = f"{min(differences):+.3f} to {max(differences):+.3f} ns" if differences else "none"
    out.write(f"{len(worst)} endpoints, flow minus sign-off {spread}, {misses} beyond 50 ps or 5% of the path\n")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--setup", required=True, help="flow's setup report at the slow corner")
    parser.add_argument("--hold", required=True, help="flow's hold report at the fast corner")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the level")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance-ps", type=float, default=50.0)
    parser.add_argument("--tolerance-pct", type=float, default=5.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The flow times func with scan_en free, so its setup paths are those of
    # the modes at the functional clocks, and its hold paths those of every mode.
    setup = signoff_slacks(args.signoff, ["func", "capture", "mbist"], "slow", "max")
    hold = signoff_slacks(args.signoff, ["func", "capture", "mbist", "shift"], "fast", "min")
    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/timing_correlation.py: {args.level}, flow against sign-off\n")
        misses = compare("Setup at the slow corner", flow_ends(args.setup), setup, args.count,
                         args.tolerance_ps, args.tolerance_pct, out)
        misses += compare("Hold at the fast corner", flow_ends(args.hold), hold, args.count,
                          args.tolerance_ps, args.tolerance_pct, out)
        out.write(f"\ncorrelation {args.level}: {'pass' if misses == 0 else 'FAIL'}, {misses} endpoints beyond tolerance\n")
    with open(args.out) as result:
        sys.stdout.write(result.read())
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
