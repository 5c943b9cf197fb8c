#!/usr/bin/env python3
"""Copy each SRAM's read path from its functional clock pin to its BIST clock pin in an SDF file."""

import argparse
import re
import sys

CELLTYPE = re.compile(r'\(CELLTYPE "([^"]+)"\)')
READ_PATH = re.compile(r'^(\s*\(IOPATH\s+(?:\((?:posedge|negedge)\s+)?)([AB])_CLK(\)?\s+[AB]_DOUT\[\d+\].*)$')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--macro", action="append", required=True, help="SRAM cell name")
    arguments = parser.parse_args()

    macros = set(arguments.macro)
    in_macro = False
    copied = 0
    cells = 0
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            match = CELLTYPE.search(line)
            if match:
                in_macro = match.group(1) in macros
                cells += in_macro
            target.write(line)

            # The kit's timing views give the read access time from A_CLK and B_CLK alone, but in
            # MBIST operation the macro reads on its BIST clock pins, which leaf buffers of the same
            # clock drive. Without a path from them the simulator would change the read data with
            # no delay whenever the BIST clock pin sees the edge first.
            if in_macro:
                path = READ_PATH.match(line.rstrip("\n"))
                if path:
                    target.write(f"{path.group(1)}{path.group(2)}_BIST_CLK{path.group(3)}\n")
                    copied += 1

    if cells == 0 or copied == 0:
        sys.exit(f"{arguments.source}: no read path of {', '.join(sorted(macros))} found")
    print(f"{copied} read paths copied to the BIST clock pins of {cells} SRAMs")


if __name__ == "__main__":
    main()
