#!/usr/bin/env python3
"""Rewrite the recorded sign-off figures in runs/signoff.csv from sign-off's reports."""

import csv
import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: record_figures.py runs/signoff.csv LEVEL=report.json ...")
    table = sys.argv[1]
    reports = dict(argument.split("=", 1) for argument in sys.argv[2:])
    with open(table) as handle:
        rows = list(csv.DictReader(handle))
    figures = {}
    for level, path in reports.items():
        with open(path) as handle:
            figures[level] = json.load(handle)["figures"]
    for row in rows:
        if row["name"] not in figures:
            continue
        if row["figure"] not in figures[row["name"]]:
            sys.exit(f"{row['name']}: no figure {row['figure']} in {reports[row['name']]}")
        row["value"] = f"{figures[row['name']][row['figure']]:.6g}"
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(f"{row['name']},{row['figure']},{row['value']}")


if __name__ == "__main__":
    main()
