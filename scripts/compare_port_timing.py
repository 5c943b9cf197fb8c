#!/usr/bin/env python3
"""Port timing of the top's Liberty view against the flat routed levels."""
import argparse
import sys

KINDS = {
    "setup": "input setup",
    "hold": "input hold",
    "out_max": "clock to output, late",
    "out_min": "clock to output, early",
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("view", help="table of the view's side")
parser.add_argument("flat", help="table of the flat side")
parser.add_argument("--corner", required=True)
parser.add_argument("--tolerance-ps", type=float, required=True)
parser.add_argument("--tolerance-pct", type=float, required=True)
parser.add_argument("--report", required=True, help="every arc beyond the tolerance")
arguments = parser.parse_args()


def read_table(path):
    table = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit("%s line %d: unread line: %s" % (path, number, line.rstrip()))
        port, arc, clock, value = fields
        table[(port, arc)] = (clock, float(value))
    if not table:
        sys.exit("%s holds no arcs" % path)
    return table


view = read_table(arguments.view)
flat = read_table(arguments.flat)
floor = arguments.tolerance_ps / 1000.0
share = arguments.tolerance_pct / 100.0

# Compare
# An arc that one side has and the other lacks fails as well.
worst = {}
failures = []
for key in sorted(set(view) | set(flat)):
    port, arc = key
    kind = arc.rsplit("_", 1)[0]
    if key not in view or key not in flat:
        side = "view" if key not in view else "flat timing"
        failures.append("%-16s %-13s missing from the %s" % (port, arc, side))
        continue
    view_value = view[key][1]
    flat_value = flat[key][1]
    difference = view_value - flat_value
    limit = max(floor, share * abs(flat_value))
    if kind not in worst or abs(difference) > abs(worst[kind][0]):
        worst[kind] = (difference, port, arc, view_value, flat_value)
    if abs(difference) > limit:
        failures.append("%-16s %-13s view %7.3f  flat %7.3f  difference %+.3f ns, limit %.3f"
                        % (port, arc, view_value, flat_value, difference, limit))

with open(arguments.report, "w") as report:
    report.write("Arcs of the %s view beyond %g ps or %g%% of the flat figure\n"
                 % (arguments.corner, arguments.tolerance_ps, arguments.tolerance_pct))
    for line in failures:
        report.write(line + "\n")

for kind, label in KINDS.items():
    if kind not in worst:
        print("FAIL  %-6s %-24s no arc measured" % (arguments.corner, label))
        continue
    difference, port, arc, view_value, flat_value = worst[kind]
    count = sum(1 for (port_name, arc_name) in view if arc_name.rsplit("_", 1)[0] == kind)
    beyond = sum(1 for line in failures if line.split()[1].rsplit("_", 1)[0] == kind)
    print("%-5s %-6s %-24s %3d arcs, %3d beyond tolerance, worst %+.3f ns at %s %s (view %.3f, flat %.3f)"
          % ("pass" if beyond == 0 else "FAIL", arguments.corner, label, count, beyond, difference,
             port, arc, view_value, flat_value))
print("view timing %s: %d of %d arcs beyond %g ps or %g%%, listed in %s"
      % (arguments.corner, len(failures), len(set(view) | set(flat)), arguments.tolerance_ps,
         arguments.tolerance_pct, arguments.report))
sys.exit(1 if failures else 0)
