#!/usr/bin/env python3
"""Flow slack against sign-off slack at the flow's worst endpoints of a level."""

import argparse
import csv
import fnmatch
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


def signoff_timed(folder):
    """Every endpoint with a slack in any of sign-off's tables, any mode, corner or side."""
    timed = set()
    tables = glob.glob(os.path.join(folder, "*", "*", "sta.tsv"))
    if not tables:
        sys.exit(f"no sign-off tables under {folder}")
    for path in tables:
        with open(path) as table:
            for fields in csv.reader(table, delimiter="\t"):
                if len(fields) >= 6 and fields[0] == "slack":
                    timed.add(fields[5])
    return timed


def compare(title, ends, slacks, count, tolerance_ps, tolerance_pct, out, held=(), timed=frozenset()):
    # An endpoint that matches a held pattern and that sign-off times in no
    # mode at all is a path of the flow's own freer constraints: it is listed
    # and the next endpoint is taken. One that sign-off times anywhere is
    # compared like any other.
    ordered = sorted(ends.items(), key=lambda item: item[1][1])
    flow_only = [(name, value) for name, value in ordered
                 if name not in timed and any(fnmatch.fnmatchcase(name, pattern) for pattern in held)]
    skipped = {name for name, _ in flow_only}
    worst = [(name, value) for name, value in ordered if name not in skipped][:count]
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
    cutoff = worst[-1][1][1] if worst else None
    shown = [(name, slack) for name, (_, slack) in flow_only if cutoff is None or slack <= cutoff]
    if shown:
        out.write(f"{len(shown)} endpoints among them timed by the flow alone, held constant in every sign-off mode, not compared:\n")
        for name, slack in shown:
            out.write(f"  {name:56} {slack:8.3f}\n")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--setup", required=True, help="flow's setup report at the slow corner")
    parser.add_argument("--hold", required=True, help="flow's hold report at the fast corner")
    parser.add_argument("--capture", required=True, help="flow's setup report at the slow corner in capture mode")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the level")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance-ps", type=float, default=50.0)
    parser.add_argument("--tolerance-pct", type=float, default=5.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--held", action="append", default=[],
                        help="endpoint pattern of a pin that sign-off holds constant in every mode; "
                             "matched endpoints that sign-off times nowhere are listed, not compared")
    args = parser.parse_args()
    timed = signoff_timed(args.signoff)

    # The flow's own mode is func with scan_en free: its setup paths are those
    # of func and mbist, whose constraints are the same, and its hold paths
    # those of func, mbist and, through the free scan_en, the chains of shift.
    # Capture, with test_mode high, is reported by the flow on its own.
    setup = signoff_slacks(args.signoff, ["func", "mbist"], "slow", "max")
    capture = signoff_slacks(args.signoff, ["capture"], "slow", "max")
    hold = signoff_slacks(args.signoff, ["func", "mbist", "shift"], "fast", "min")
    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/timing_correlation.py: {args.level}, flow against sign-off\n")
        misses = compare("Setup at the slow corner, functional clocks (sign-off's func and mbist)",
                         flow_ends(args.setup), setup, args.count,
                         args.tolerance_ps, args.tolerance_pct, out, args.held, timed)
        misses += compare("Setup at the slow corner, capture", flow_ends(args.capture), capture, args.count,
                          args.tolerance_ps, args.tolerance_pct, out, args.held, timed)
        misses += compare("Hold at the fast corner (sign-off's func, mbist and shift)",
                          flow_ends(args.hold), hold, args.count,
                          args.tolerance_ps, args.tolerance_pct, out, args.held, timed)
        out.write(f"\ncorrelation {args.level}: {'pass' if misses == 0 else 'FAIL'}, {misses} endpoints beyond tolerance\n")
    with open(args.out) as result:
        sys.stdout.write(result.read())
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
