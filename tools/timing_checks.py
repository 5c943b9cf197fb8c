#!/usr/bin/env python3
"""Judge a Poppy run with SDF: the annotation summary of its log and its timing check report."""

import argparse
import fnmatch
import re
import sys

ANNOTATION = re.compile(
    r"^\[sdf\] .*?cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); "
    r"IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); "
    r"TIMINGCHECK (\d+) \((\d+) applied\);.*parse errors (\d+);"
)
SUMMARY = re.compile(r"^\[tchk\] timing checks \(([^,]+), unit (\d+)(ps|fs|ns)\): (\d+) violation")
CAPTURE = re.compile(r"^capture edge at ([0-9.]+) ns")
UNIT_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}
SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\)")
SDF_CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)')
SDF_CONDITIONED = re.compile(r"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH) \(COND ")
SDF_CHECK = re.compile(r"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH) (?:\(COND \S+ )?\(?(?:posedge |negedge )?([^\s()]+)\)?\)? .*\(([-0-9.]+)::([-0-9.]+)\)\)$")

# A clock edge and the arrivals that it causes at the flops
EDGE_WINDOW_NS = 10.0


def read_accepted(path):
    accepted = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 4)
            if len(fields) < 5 or fields[3] not in ("any", "shift"):
                sys.exit(f"{path}:{number}: a line reads: instance pattern, checks, pins, any or shift, reason")
            accepted.append((fields[0], fields[1].split(","), fields[2].split(","), fields[3], fields[4]))
    return accepted


def read_limits(path, instances):
    """Data pins of each listed instance's checks, by check and limit in picoseconds."""
    limits = {}
    current = None
    with open(path) as source:
        for line in source:
            match = SDF_INSTANCE.match(line)
            if match:
                name = match.group(1).replace("\\", "").replace("/", ".")
                current = name if name in instances else None
                continue
            if current:
                match = SDF_CHECK.match(line)
                if match:
                    check = match.group(1).lower()
                    for value in match.group(3, 4):
                        key = (current, check, round(float(value) * 1000))
                        limits.setdefault(key, set()).add(match.group(2).split("[")[0])
    return limits


def conditioned_checks(path, macros):
    """Checks with an access condition on the listed cells of an SDF file."""
    count = 0
    current = None
    with open(path) as source:
        for line in source:
            match = SDF_CELLTYPE.match(line)
            if match:
                current = match.group(1)
            elif current in macros and SDF_CONDITIONED.match(line):
                count += 1
    return count


def data_pins(limits, instance, check, limit_ps):
    pins = set()
    for offset in (-1, 0, 1):
        pins |= limits.get((instance, check, limit_ps + offset), set())
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("report")
    parser.add_argument("--accepted", required=True, help="instance patterns whose violations are accepted")
    parser.add_argument("--settle-ns", type=float, default=0.0,
                        help="violations before this time are counted apart and not failed")
    parser.add_argument("--wires-missing", type=int, default=0,
                        help="INTERCONNECT entries that may go unapplied (wires into the design's output pins)")
    parser.add_argument("--sdf", help="the SDF file, which names the data pin of each violation by its limit")
    parser.add_argument("--shell-macro", action="append", default=[],
                        help="SRAM cell whose model has no specify block, so that its conditioned checks go unapplied")
    arguments = parser.parse_args()

    # Annotation
    problems = []
    annotation = None
    summary = None
    capture = None
    with open(arguments.log) as log:
        for line in log:
            annotation = annotation or ANNOTATION.match(line)
            summary = summary or SUMMARY.match(line)
            capture = capture or CAPTURE.match(line)
    if not annotation:
        print(f"FAIL  no SDF annotation summary in {arguments.log}")
        return 1
    (cells_matched, cells, not_found, mismatched, paths, paths_applied, wires, wires_applied, unresolved,
     checks, checks_applied, parse_errors) = (int(value) for value in annotation.groups())
    print(f"annotated: {cells_matched}/{cells} cells, {paths_applied}/{paths} paths, "
          f"{wires_applied}/{wires} wires, {checks_applied}/{checks} checks")
    if cells_matched != cells or not_found or mismatched:
        problems.append(f"{cells - cells_matched} cells of the SDF not matched")
    if paths_applied != paths:
        problems.append(f"{paths - paths_applied} paths not applied")
    if wires - wires_applied > arguments.wires_missing or unresolved:
        problems.append(f"{wires - wires_applied} wires not applied, {unresolved} unresolved")
    if not paths_applied or not wires_applied:
        problems.append(f"the SDF applied {paths_applied} paths and {wires_applied} wires, so the run had no delays")
    checks_missing = 0
    if arguments.shell_macro:
        if not arguments.sdf:
            sys.exit("--shell-macro needs --sdf")
        checks_missing = conditioned_checks(arguments.sdf, set(arguments.shell_macro))
        print(f"shell models: {checks_missing} conditioned checks of {', '.join(arguments.shell_macro)} may go unapplied")
    if checks - checks_applied > checks_missing:
        problems.append(f"{checks - checks_applied} timing checks not applied")
    if parse_errors:
        problems.append(f"{parse_errors} parse errors")
    if not summary:
        problems.append("no timing check summary, so the run did not reach its end")

    # Violations
    rows = []
    with open(arguments.report) as report:
        header = report.readline().rstrip("\n").split("\t")
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == len(header):
                rows.append(dict(zip(header, fields)))
    if summary and int(summary.group(4)) != len(rows):
        problems.append(f"the report holds {len(rows)} violations, the log counts {summary.group(4)}")
    unit = UNIT_NS[summary.group(3)] * int(summary.group(2)) if summary else 1e-3

    # Violations are named by the design's instance path, below the bench's own instance.
    accepted = read_accepted(arguments.accepted)
    for row in rows:
        row["path"] = row["instance"].split(".", 2)[-1]
    limits = read_limits(arguments.sdf, {row["path"] for row in rows}) if arguments.sdf else {}
    capture_ns = float(capture.group(1)) if capture else None

    settling = 0
    counted = {}
    failing = []
    for row in rows:
        time_ns = int(row["t"]) * unit
        if time_ns < arguments.settle_ns:
            settling += 1
            continue
        check = row["check"].lstrip("$")
        pins = data_pins(limits, row["path"], check, int(row["limit"]))
        row["pins"] = ",".join(sorted(pins)) or "?"
        reference_ns = int(row["t_ref"]) * unit
        shifting = capture_ns is not None and not capture_ns <= reference_ns < capture_ns + EDGE_WINDOW_NS
        rule = next((rule for rule in accepted
                     if fnmatch.fnmatchcase(row["path"], rule[0]) and check in rule[1]
                     and (rule[2] == ["*"] or (pins and pins <= set(rule[2])))
                     and (rule[3] == "any" or shifting)), None)
        if rule:
            label = f"{rule[0]} {','.join(rule[2])} ({rule[3]})"
            counted[label] = counted.get(label, 0) + 1
        else:
            failing.append((time_ns, row))

    print(f"timing checks: {len(rows)} violations, {settling} before {arguments.settle_ns:g} ns, "
          f"{sum(counted.values())} accepted, {len(failing)} failing"
          + (f", capture edge at {capture_ns:g} ns" if capture_ns is not None else ""))
    for label, count in counted.items():
        print(f"  accepted {count:5d}  {label}")
    for time_ns, row in sorted(failing, key=lambda item: item[0])[:20]:
        print(f"  FAIL at {time_ns:.3f} ns  {row['check']} {row['pins']} of {row['path']} ({row['cell']}) "
              f"short by {int(row['short_by']) * unit:.3f} ns")
    for problem in problems:
        print(f"FAIL  {problem}")
    return 1 if failing or problems else 0


if __name__ == "__main__":
    sys.exit(main())
