#!/usr/bin/env python3
"""Splits a netlist into one file per module, refusing any module set other than the one named."""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("modules", nargs="+")
arguments = parser.parse_args()

text = arguments.netlist.read_text()
found = {}
for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule\b[^\n]*\n?", text, re.S | re.M):
    name = match.group(1)
    if name in found:
        sys.exit(f"{arguments.netlist}: module {name} is defined twice")
    found[name] = match.group(0)

rest = re.sub(r"^module\s.*?^endmodule\b[^\n]*\n?", "", text, flags=re.S | re.M)
if rest.strip():
    sys.exit(f"{arguments.netlist}: text outside any module: {rest.strip()[:80]}")
if sorted(found) != sorted(arguments.modules):
    sys.exit(f"{arguments.netlist}: modules {' '.join(sorted(found))}, where {' '.join(sorted(arguments.modules))} were expected")

arguments.folder.mkdir(parents=True, exist_ok=True)
for name, body in found.items():
    (arguments.folder / f"{name}.v").write_text(body)
    print(f"{name}: {body.count(chr(10))} lines")
