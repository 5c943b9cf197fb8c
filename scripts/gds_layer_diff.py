"""Mask layers that differ between two GDS files of one design, cell by cell."""
import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    text = open(path).read()
    for entry in re.finditer(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", entry.group(1))
        source = re.search(r"<source>(\d+)/(\d+)", entry.group(1))
        if name and source and name.group(1):
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1).split()[0]
    return names


def cell_contents(layout):
    """Per cell: its shapes by layer, and its instances, each as a sorted list of strings."""
    shapes = {}
    instances = {}
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}
    for cell in layout.each_cell():
        for index, key in layers.items():
            found = sorted(str(shape) for shape in cell.shapes(index).each())
            if found:
                shapes[(cell.name, key)] = found
        instances[cell.name] = sorted("%s %s" % (layout.cell(inst.cell_index).name, inst.cplx_trans)
                                      for inst in cell.each_inst())
    return shapes, instances


def used_layers(layout, name, memo):
    """Layers that a cell and everything under it draw on."""
    if name in memo:
        return memo[name]
    cell = layout.cell(name)
    found = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    for inst in cell.each_inst():
        found |= used_layers(layout, layout.cell(inst.cell_index).name, memo)
    memo[name] = found
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", required=True, help="the kit's layer properties, for the names")
    parser.add_argument("--report", required=True)
    parser.add_argument("--allowed", nargs="*", default=[], help="layers that may differ, by name")
    args = parser.parse_args()

    names = layer_names(args.layers)
    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)
    shapes_before, instances_before = cell_contents(before)
    shapes_after, instances_after = cell_contents(after)

    # Layers whose shapes differ in any cell, or that a cell placed or
    # removed somewhere draws on
    differ = {}
    for key in set(shapes_before) | set(shapes_after):
        if shapes_before.get(key, []) != shapes_after.get(key, []):
            cell, layer = key
            differ.setdefault(layer, set()).add(cell)
    memo_before, memo_after = {}, {}
    for cell in set(instances_before) | set(instances_after):
        old = set(instances_before.get(cell, []))
        new = set(instances_after.get(cell, []))
        for line in old ^ new:
            child = line.split()[0]
            layers = used_layers(before, child, memo_before) if line in old else used_layers(after, child, memo_after)
            for layer in layers:
                differ.setdefault(layer, set()).add("%s (placed %s)" % (cell, child))

    every = set(key for _, key in shapes_before) | set(key for _, key in shapes_after)
    with open(args.report, "w") as report:
        for layer in sorted(every | set(differ)):
            name = names.get(layer, "?")
            if layer in differ:
                cells = sorted(differ[layer])
                report.write("differs  %d/%d %s: %s%s\n" % (layer[0], layer[1], name, ", ".join(cells[:4]),
                                                            " and %d more" % (len(cells) - 4) if len(cells) > 4 else ""))
            else:
                report.write("same     %d/%d %s\n" % (layer[0], layer[1], name))
        report.write("layers compared: %d, differing: %d\n" % (len(every | set(differ)), len(differ)))
        outside = sorted("%d/%d %s" % (layer + (names.get(layer, "?"),)) for layer in differ
                         if names.get(layer) not in args.allowed)
        if outside:
            report.write("FAIL  layers outside the allowed ones differ: %s\n" % ", ".join(outside))
        else:
            report.write("pass  every differing layer is an allowed one\n")
    print(open(args.report).read(), end="")
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
