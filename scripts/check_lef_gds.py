# LEF abstract of a level against its GDS: outline and pins, in KLayout
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

lef_file = os.environ["VIEW_LEF"]
gds_file = os.environ["VIEW_GDS"]
map_file = os.environ["VIEW_MAP"]
properties_file = os.environ["VIEW_LAYER_PROPERTIES"]
tolerance = float(os.environ["VIEW_TOLERANCE_UM"])
failures = []


def report(verdict, text):
    if verdict == "FAIL":
        failures.append(text)
    print("%-5s %s" % (verdict, text))


def stop(text):
    print("FAIL  %s" % text)
    print("the view check could not run to its end")
    sys.exit(2)


# Layers the GDS merge writes
# The merge reads the flow's map file: pin shapes go to the datatype that
# carries PIN and LEFPIN alone, pin names to the NAME rows and the die area
# to the DIEAREA row.
pin_layers = {}
text_layers = {}
routing_layers = {}
boundary_layer = None
for line in open(map_file):
    fields = line.split()
    if len(fields) != 4 or line.startswith("#"):
        continue
    name, purposes, number, datatype = fields
    layer = (int(number), int(datatype))
    purposes = set(purposes.split(","))
    if name == "DIEAREA":
        boundary_layer = layer
    elif name == "NAME" and purposes.pop().endswith("/PIN"):
        text_layers[fields[1].split("/")[0]] = layer
    elif purposes == {"PIN", "LEFPIN"}:
        pin_layers[name] = layer
    elif "NET" in purposes or "VIA" in purposes:
        routing_layers[name] = layer
pin_layers = {name: layer for name, layer in pin_layers.items() if name in text_layers}
if boundary_layer is None or not pin_layers:
    stop("%s names no die area, or no pin layers with pin names" % map_file)

# The kit's names for those layers, so that the report speaks of them
kit_names = {}
for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name and source and re.fullmatch(r"\d+/\d+", source):
        kit_names[tuple(int(value) for value in source.split("/"))] = name


def kit_name(layer):
    return "%s (%d/%d)" % (kit_names.get(layer, "unnamed"), layer[0], layer[1])


# LEF macro
# Only the statements that place the macro and its pins are read. Any other
# statement inside a PORT is an error, since its shapes would go unchecked.
macro = None
size = None
origin = (0.0, 0.0)
foreign = None
shift = (0.0, 0.0)
pins = {}
pin = None
layer = None
in_port = False
in_obs = False
statement = ""
for number, line in enumerate(open(lef_file), 1):
    line = line.split("#")[0].strip()
    if not line:
        continue
    statement = (statement + " " + line).strip()
    if not statement.endswith(";") and not re.match(r"(MACRO|PIN|END|PORT|OBS)\b", statement):
        continue
    words = statement.rstrip(";").split()
    statement = ""
    keyword = words[0]
    if keyword == "MACRO":
        if macro is not None:
            stop("%s holds more than one macro" % lef_file)
        macro = words[1]
    elif keyword == "SIZE" and pin is None:
        size = (float(words[1]), float(words[3]))
    elif keyword == "ORIGIN" and pin is None:
        origin = (float(words[1]), float(words[2]))
    elif keyword == "FOREIGN" and pin is None:
        foreign = (words[1], float(words[2]) if len(words) > 2 else 0.0, float(words[3]) if len(words) > 3 else 0.0)
        shift = (-foreign[1], -foreign[2])
    elif keyword == "PIN":
        pin = words[1]
        pins[pin] = []
    elif keyword == "PORT":
        in_port = True
    elif keyword == "OBS":
        in_obs = True
    elif keyword == "END":
        if in_port:
            in_port = False
        elif in_obs:
            in_obs = False
        elif pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
    elif in_port and keyword == "LAYER":
        layer = words[1]
    elif in_port and keyword == "RECT":
        values = [float(value) for value in words[1:] if value != "MASK"][-4:]
        pins[pin].append((layer, pya.DBox(*values).moved(*shift)))
    elif in_port and keyword == "POLYGON":
        points = [float(value) for value in words[1:]]
        box = pya.DBox()
        for index in range(0, len(points), 2):
            box += pya.DPoint(points[index], points[index + 1])
        pins[pin].append((layer, box.moved(*shift)))
    elif in_port:
        stop("%s line %d: unread statement in PORT of %s: %s" % (lef_file, number, pin, keyword))
if macro is None or size is None:
    stop("%s has no MACRO with a SIZE" % lef_file)

# GDS top cell
layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    stop("%s has %d top cells" % (gds_file, len(tops)))
top = tops[0]
cell_name = foreign[0] if foreign else macro
if top.name != cell_name:
    report("FAIL", "%s: GDS top cell %s, LEF names %s" % (macro, top.name, cell_name))


def shapes_on(layer):
    index = layout.find_layer(*layer)
    return [] if index is None else list(top.shapes(index).each())


# Outline
lef_outline = pya.DBox(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1]).moved(*shift)
boundaries = [shape.dbbox() for shape in shapes_on(boundary_layer)]
if len(boundaries) != 1:
    report("FAIL", "%s outline: %d shapes on %s" % (macro, len(boundaries), kit_name(boundary_layer)))
else:
    boundary = boundaries[0]
    edges = [lef_outline.left - boundary.left, lef_outline.bottom - boundary.bottom,
             lef_outline.right - boundary.right, lef_outline.top - boundary.top]
    verdict = "pass" if max(abs(edge) for edge in edges) <= tolerance else "FAIL"
    report(verdict, "%s outline: LEF SIZE %g BY %g ORIGIN %g %g, GDS %s %s, edges apart by at most %.3f um"
           % (macro, size[0], size[1], origin[0], origin[1], kit_name(boundary_layer), boundary,
              max(abs(edge) for edge in edges)))

# Routing layers must keep inside the outline, since a neighbour abuts it.
outside = []
for name, layer in sorted(routing_layers.items()):
    index = layout.find_layer(*layer)
    if index is None:
        continue
    box = top.dbbox_per_layer(index)
    if not box.empty() and not box.inside(lef_outline.enlarged(tolerance, tolerance)):
        outside.append("%s %s" % (name, box))
report("FAIL" if outside else "pass", "%s routing layers inside the outline%s"
       % (macro, (": " + ", ".join(outside)) if outside else ""))

# Die edges
# No layer at all may reach past the die box, wells and implants included,
# so that the chip can place its own cells by the outline alone. The box is
# the boundary shape, exact to the database unit.
if len(boundaries) != 1 or not shapes_on(boundary_layer)[0].is_box():
    stop("%s: no single die box on %s, so the die edges cannot be checked" % (gds_file, kit_name(boundary_layer)))
die = shapes_on(boundary_layer)[0].box
drawn = 0
past = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer < 0 or info.datatype < 0:
        stop("%s: layer %s has no layer and datatype numbers" % (gds_file, info))
    box = top.bbox_per_layer(index)
    if box.empty():
        continue
    drawn += 1
    if box.inside(die):
        continue
    past += 1
    reaches = []
    for edge, reach, strip in (
            ("west", die.left - box.left, pya.Box(box.left, box.bottom, die.left, box.top)),
            ("south", die.bottom - box.bottom, pya.Box(box.left, box.bottom, box.right, die.bottom)),
            ("east", box.right - die.right, pya.Box(die.right, box.bottom, box.right, box.top)),
            ("north", box.top - die.top, pya.Box(box.left, die.top, box.right, box.top))):
        if reach <= 0:
            continue
        count = 0
        span = pya.Box()
        shapes = top.begin_shapes_rec_overlapping(index, strip)
        while not shapes.at_end():
            span += shapes.shape().bbox().transformed(shapes.trans())
            count += 1
            shapes.next()
        if edge in ("west", "east"):
            where = "y %.3f to %.3f um" % (span.bottom * layout.dbu, span.top * layout.dbu)
        else:
            where = "x %.3f to %.3f um" % (span.left * layout.dbu, span.right * layout.dbu)
        reaches.append("%s %.3f um, %d shape%s, %s" % (edge, reach * layout.dbu, count, "" if count == 1 else "s", where))
    report("FAIL", "%s %s past the die: %s" % (macro, kit_name((info.layer, info.datatype)), "; ".join(reaches)))
if drawn < 2:
    stop("%s: no drawn layer beside the die box" % gds_file)
report("FAIL" if past else "pass", "%s die edges: %d of %d drawn layers reach past the die %s"
       % (macro, past, drawn, die.to_dtype(layout.dbu)))

# Pins
# Each pin shape of the LEF must match a GDS pin shape of the same layer and
# net within the tolerance, and the GDS must name the pin by a label on that
# layer inside one of those shapes. The merge tags every pin shape with its
# net's name as property 1, which names the shapes of a supply pin that
# carry no label.
labels = {}
pin_shapes = {}
net_names = {}
for name, layer in pin_layers.items():
    shapes = [shape for shape in shapes_on(layer) if shape.is_box() or shape.is_polygon()]
    pin_shapes[name] = [shape.dbbox() for shape in shapes]
    net_names[name] = [shape.property(1) for shape in shapes]
    labels[name] = [(shape.text_string, pya.DPoint(shape.dtext.x, shape.dtext.y))
                    for shape in shapes_on(text_layers[name]) if shape.is_text()]


def same_box(first, second):
    return max(abs(first.left - second.left), abs(first.bottom - second.bottom),
               abs(first.right - second.right), abs(first.top - second.top)) <= tolerance


matched = missing = displaced = 0
for name in sorted(pins):
    problems = []
    status = "matched"
    for layer_name in sorted(set(layer for layer, box in pins[name])):
        if layer_name not in pin_layers:
            problems.append("%s has no pin layer in the map" % layer_name)
            status = "missing"
            continue
        boxes = [box for layer, box in pins[name] if layer == layer_name]
        labelled = [box for box in pin_shapes[layer_name]
                    if any(text == name and box.enlarged(tolerance, tolerance).contains(point)
                           for text, point in labels[layer_name])]
        named = labelled + [box for box, net in zip(pin_shapes[layer_name], net_names[layer_name])
                            if net == name and box not in labelled]
        if not labelled:
            problems.append("no %s pin shape labelled %s" % (kit_name(pin_layers[layer_name]), name))
            status = "missing"
            continue
        labelled_here = False
        for box in boxes:
            if any(same_box(box, shape) for shape in named):
                labelled_here = labelled_here or any(same_box(box, shape) for shape in labelled)
                continue
            nearest = min(named, key=lambda shape: shape.center().distance(box.center()))
            offset = nearest.center() - box.center()
            problems.append("%s %s lies %.3f, %.3f um from the GDS pin %s"
                            % (layer_name, box, offset.x, offset.y, nearest))
            if status == "matched":
                status = "displaced"
        if not labelled_here and status == "matched":
            problems.append("%s label %s stands on no shape of the LEF pin" % (layer_name, name))
            status = "displaced"
    if status == "matched":
        matched += 1
    elif status == "missing":
        missing += 1
    else:
        displaced += 1
    for problem in problems:
        report("FAIL", "%s pin %s %s: %s" % (macro, name, status, problem))

lef_names = set(pins)
extra = sorted(set(text for texts in labels.values() for text, point in texts) - lef_names)
for name in extra:
    report("FAIL", "%s pin %s: labelled in the GDS, absent from the LEF" % (macro, name))
verdict = "pass" if matched == len(pins) and not extra else "FAIL"
print("%-5s %s pins: %d in the LEF, %d matched, %d missing, %d displaced, %d labelled in the GDS alone, tolerance %.3f um"
      % (verdict, macro, len(pins), matched, missing, displaced, len(extra), tolerance))

# The make target takes the check as run only when this line is printed.
print("view check complete: %s, %d failures" % (macro, len(failures)))
sys.exit(1 if failures else 0)
