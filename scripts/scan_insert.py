#!/usr/bin/env python3
"""Chain reports of the top after a metal-only ECO added flops to its chains."""
import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Pins of every instance, as {instance: {pin: net}}, names unescaped."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        if match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            pins[pin.group(1)] = plain(pin.group(2))
        cells[plain(match.group(2))] = pins
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("order")
    parser.add_argument("inserts")
    parser.add_argument("netlist")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--order-out", required=True)
    parser.add_argument("--limit", type=int, default=600)
    args = parser.parse_args()

    chains = [line.split() for line in open(args.chains) if line.strip() and not line.startswith("#")]
    header = [line for line in open(args.chains) if line.startswith("#")]
    orders = {}
    for line in open(args.order):
        match = re.match(r"chain (\d+): (.*)", line)
        if not match:
            sys.exit("scan insert: unreadable order line: %s" % line.strip())
        orders[int(match.group(1))] = match.group(2).split()
    cells = read_netlist(args.netlist)
    last_chain = max(orders)

    failed = False
    for line in open(args.inserts):
        if not line.strip():
            continue
        flop, before = line.split()
        found = [chain for chain, names in orders.items() if before in names]
        if len(found) != 1:
            sys.exit("scan insert: %s is in %d chains" % (before, len(found)))
        chain = found[0]
        # The netlist must show the insertion: the new flop's scan input on
        # the element before it, and the next flop's on the new flop.
        names = orders[chain]
        index = names.index(before)
        previous = names[index - 1]
        row = chains[chain]
        clock = row[1]
        if clock != "clk" or chain == last_chain:
            print("FAIL  %s joins chain %d of %s, which is not a clk chain before the last" % (flop, chain, clock))
            failed = True
        new = cells.get(plain(flop))
        after = cells.get(plain(before))
        source = cells.get(plain(previous))
        if new is None or after is None or source is None:
            sys.exit("scan insert: %s, %s or %s is not in the netlist" % (flop, before, previous))
        if new.get("SCD") != source.get("Q"):
            print("FAIL  %s takes its scan input from %s, not from %s" % (flop, new.get("SCD"), previous))
            failed = True
        if after.get("SCD") != new.get("Q"):
            print("FAIL  %s takes its scan input from %s, not from %s" % (before, after.get("SCD"), flop))
            failed = True
        if new.get("SCE") != after.get("SCE"):
            print("FAIL  %s has scan enable %s, and %s has %s" % (flop, new.get("SCE"), before, after.get("SCE")))
            failed = True
        names.insert(index, flop)
        row[2] = str(int(row[2]) + 1)
        row[4] = str(int(row[4]) + 1)
        if int(row[2]) > args.limit:
            print("FAIL  chain %d has %s flops, over %d" % (chain, row[2], args.limit))
            failed = True
        print("scan insert: %s joins chain %d (%s) ahead of %s, %s flops" % (flop, chain, clock, before, row[2]))

    with open(args.chains_out, "w") as output:
        output.writelines(header)
        for row in chains:
            output.write(" ".join(row) + "\n")
    with open(args.order_out, "w") as output:
        for chain in sorted(orders):
            output.write("chain %d: %s\n" % (chain, " ".join(orders[chain])))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
