#!/usr/bin/env python3
"""Top pins of a DEF against a release's reference list."""
import argparse
import shlex
import sys
from decimal import Decimal, InvalidOperation


class ReadError(Exception):
    pass


def number(value):
    return format(value.normalize(), "f")


def points(values):
    return " ".join("(%s %s)" % (number(x), number(y)) for x, y in zip(values[::2], values[1::2]))


# DEF reading
def statements(path):
    statement = []
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0].replace("(", " ( ").replace(")", " ) ")
            for word in line.split():
                statement.append(word)
                if word == ";":
                    yield statement[:-1]
                    statement = []
                elif statement[0] == "END" and len(statement) == 2:
                    yield statement
                    statement = []


def read_points(words, scale):
    if len(words) % 4 or any(words[i] != "(" or words[i + 3] != ")" for i in range(0, len(words), 4)):
        raise ReadError("points expected at: %s" % " ".join(words))
    return tuple(Decimal(word) / scale for i, word in enumerate(words) if i % 4 in (1, 2))


def read_pin(words, scale):
    name = words[1]
    pin = {"direction": "-", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise ReadError("pin %s: %s where + was expected" % (name, words[index]))
        keyword = words[index + 1]
        index += 2
        if keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = words[index]
            index += 1
        elif keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            continue
        elif keyword == "PORT":
            port = {"at": None, "shapes": []}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "PLACED", "FIXED", "COVER"):
            # A pin written without PORT has exactly one port
            if port is None:
                port = {"at": None, "shapes": []}
                pin["ports"].append(port)
            if keyword == "LAYER":
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                port["shapes"].append((layer,) + read_points(words[index:index + 8], scale))
                index += 8
            else:
                port["at"] = read_points(words[index:index + 4], scale) + (words[index + 4],)
                index += 5
        else:
            raise ReadError("pin %s: cannot read + %s" % (name, keyword))
    return name, pin


def read_def(path):
    scale = die = declared = None
    pins = []
    ended = False
    for statement in statements(path):
        try:
            keyword = statement[0] if statement else ""
            if keyword == "UNITS":
                if statement[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(statement) != 4:
                    raise ReadError("unread units: %s" % " ".join(statement))
                scale = Decimal(statement[3])
            elif keyword in ("DIEAREA", "PINS") and scale is None:
                raise ReadError("%s comes before UNITS DISTANCE MICRONS" % keyword)
            elif keyword == "DIEAREA":
                die = read_points(statement[1:], scale)
            elif keyword == "PINS":
                declared = int(statement[1])
            elif keyword == "-" and declared is not None:
                pins.append(read_pin(statement, scale))
            elif statement == ["END", "PINS"]:
                ended = True
                break
        except (IndexError, ValueError, InvalidOperation):
            raise ReadError("unread statement: %s" % " ".join(statement[:16]))
    if die is None:
        raise ReadError("no DIEAREA")
    if not ended:
        raise ReadError("no complete PINS section")
    if len(pins) != declared:
        raise ReadError("PINS declares %d pins and lists %d" % (declared, len(pins)))
    return die, pins


# Reference list
def write_reference(path, header, die, pins):
    lines = [header, "die " + " ".join(number(value) for value in die)]
    for name, pin in pins:
        lines.append("pin %s %s %s" % (name, pin["direction"], pin["use"]))
        for port in pin["ports"]:
            if port["at"] is None:
                raise ReadError("pin %s has a port that is not placed" % name)
            lines.append("  port %s %s %s" % (number(port["at"][0]), number(port["at"][1]), port["at"][2]))
            for shape in port["shapes"]:
                lines.append("    rect %s %s" % (shape[0], " ".join(number(value) for value in shape[1:])))
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_reference(path):
    die = None
    pins = []
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.split()
            try:
                if not fields or fields[0].startswith("#"):
                    continue
                elif fields[0] == "die":
                    die = tuple(Decimal(value) for value in fields[1:])
                elif fields[0] == "pin" and len(fields) == 4:
                    pins.append((fields[1], {"direction": fields[2], "use": fields[3], "ports": []}))
                elif fields[0] == "port" and len(fields) == 4:
                    pins[-1][1]["ports"].append({"at": (Decimal(fields[1]), Decimal(fields[2]), fields[3]), "shapes": []})
                elif fields[0] == "rect" and len(fields) == 6:
                    pins[-1][1]["ports"][-1]["shapes"].append((fields[1],) + tuple(Decimal(value) for value in fields[2:]))
                else:
                    raise ValueError
            except (IndexError, ValueError, InvalidOperation):
                raise ReadError("%s line %d: unread line: %s" % (path, line_number, line.rstrip()))
    if die is None:
        raise ReadError("%s gives no die area" % path)
    return die, pins


def read_moves(path):
    moves = {}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.split("#", 1)[0].split(None, 1)
            if len(fields) == 1:
                raise ReadError("%s line %d: %s is given no reason" % (path, line_number, fields[0]))
            if fields:
                moves[fields[0]] = fields[1].strip()
    return moves


# Comparison
def placement(port):
    if port["at"] is None:
        return "unplaced"
    return "%s %s" % (points(port["at"][:2]), port["at"][2])


def shape_text(shape):
    return "%s %s" % (shape[0], points(shape[1:]))


def geometry_faults(ports, reference_ports):
    if len(ports) != len(reference_ports):
        return ["has %d ports, reference %d" % (len(ports), len(reference_ports))]
    faults = []
    for port, reference in zip(ports, reference_ports):
        if port["at"] != reference["at"]:
            faults.append("placed %s, reference %s" % (placement(port), placement(reference)))
        layers = sorted({shape[0] for shape in port["shapes"]})
        reference_layers = sorted({shape[0] for shape in reference["shapes"]})
        if layers != reference_layers:
            faults.append("on %s, reference %s" % (" ".join(layers) or "no layer", " ".join(reference_layers)))
        elif len(port["shapes"]) != len(reference["shapes"]):
            faults.append("has %d shapes, reference %d" % (len(port["shapes"]), len(reference["shapes"])))
        else:
            for shape, reference_shape in zip(port["shapes"], reference["shapes"]):
                if shape != reference_shape:
                    faults.append("shape %s, reference %s" % (shape_text(shape), shape_text(reference_shape)))
                    break
    return faults


def check(die, pins, reference_die, reference_pins, moves):
    failures = 0
    moved = 0

    def report(verdict, text):
        print("%-5s %s" % (verdict, text))

    def fail(text):
        nonlocal failures
        failures += 1
        report("FAIL", text)

    # Die area
    if die == reference_die:
        report("pass", "die area %s" % points(die))
    else:
        fail("die area %s, reference %s" % (points(die), points(reference_die)))

    # Pin set and order
    table = dict(pins)
    reference_table = dict(reference_pins)
    for name, _ in reference_pins:
        if name not in table:
            fail("%s missing" % name)
    for name, _ in pins:
        if name not in reference_table:
            fail("%s is not in the reference" % name)
    order = [name for name, _ in pins if name in reference_table]
    reference_order = [name for name, _ in reference_pins if name in table]
    if order == reference_order:
        report("pass", "order of the %d pins found in both" % len(order))
    else:
        position = next(i for i, (a, b) in enumerate(zip(order, reference_order)) if a != b)
        fail("order: pin %d is %s, reference %s" % (position + 1, order[position], reference_order[position]))

    # Each pin
    for name, reference in reference_pins:
        if name not in table:
            continue
        pin = table[name]
        for field in ("direction", "use"):
            if pin[field] != reference[field]:
                fail("%s %s %s, reference %s" % (name, field, pin[field], reference[field]))
        faults = geometry_faults(pin["ports"], reference["ports"])
        if faults and name in moves:
            moved += 1
            for fault in faults:
                report("moved", "%s %s, allowed: %s" % (name, fault, moves[name]))
        else:
            for fault in faults:
                fail("%s %s" % (name, fault))
        if not faults and name in moves:
            report("note", "%s is listed as an allowed move but stands where the reference has it" % name)
    for name in moves:
        if name not in reference_table:
            report("note", "%s is listed as an allowed move but is not in the reference" % name)
    return failures, moved


# Pins on a die of another size
# Each signal pin keeps its edge, its order along that edge, and its distance
# from the nearer corner of the edge, or from the edge's middle where it is
# held there. The supply pins are the die's own grid, so only their names,
# directions and uses are compared.
def pin_box(port):
    xs = [port["at"][0] + value for shape in port["shapes"] for value in (shape[1], shape[3])]
    ys = [port["at"][1] + value for shape in port["shapes"] for value in (shape[2], shape[4])]
    return min(xs), min(ys), max(xs), max(ys)


def edge_place(port, die, centred):
    """Edge, distance along it from its south or west end, and the point that the distance counts from."""
    if port["at"] is None or not port["shapes"]:
        return None
    x0, y0, x1, y1 = pin_box(port)
    touching = [edge for edge, hit in (("west", x0 == die[0]), ("east", x1 == die[2]),
                                       ("south", y0 == die[1]), ("north", y1 == die[3])) if hit]
    if len(touching) != 1:
        return None
    edge = touching[0]
    if edge in ("west", "east"):
        along, length = (y0 + y1) / 2 - die[1], die[3] - die[1]
    else:
        along, length = (x0 + x1) / 2 - die[0], die[2] - die[0]
    if centred:
        return edge, along, "middle", along - length / 2
    if along <= length / 2:
        return edge, along, "start", along
    return edge, along, "end", length - along


ENDS = {"west": ("south end", "north end"), "east": ("south end", "north end"),
        "south": ("west end", "east end"), "north": ("west end", "east end")}


def place_text(place):
    edge, _, point, offset = place
    if point == "middle":
        return "on the %s edge %s um from its middle" % (edge, number(offset))
    return "on the %s edge %s um from its %s" % (edge, number(offset), ENDS[edge][0 if point == "start" else 1])


def check_on_die(die, pins, reference_die, reference_pins, moves, centred, tolerance):
    failures = 0
    moved = 0

    def report(verdict, text):
        print("%-5s %s" % (verdict, text))

    def fail(text):
        nonlocal failures
        failures += 1
        report("FAIL", text)

    width, height = die[2] - die[0], die[3] - die[1]
    reference_width, reference_height = reference_die[2] - reference_die[0], reference_die[3] - reference_die[1]
    report("note", "die %s x %s um, %.3f:1, against %s x %s um in the reference; each pin is held to its edge"
           % (number(width), number(height), width / height, number(reference_width), number(reference_height)))

    # Pin set and order in the DEF
    table = dict(pins)
    reference_table = dict(reference_pins)
    for name, _ in reference_pins:
        if name not in table:
            fail("%s missing" % name)
    for name, _ in pins:
        if name not in reference_table:
            fail("%s is not in the reference" % name)
    order = [name for name, _ in pins if name in reference_table]
    reference_order = [name for name, _ in reference_pins if name in table]
    if order == reference_order:
        report("pass", "order of the %d pins found in both" % len(order))
    else:
        position = next(i for i, (a, b) in enumerate(zip(order, reference_order)) if a != b)
        fail("order: pin %d is %s, reference %s" % (position + 1, order[position], reference_order[position]))

    # Each pin on its edge
    along = {}
    reference_along = {}
    supplies = 0
    for name, reference in reference_pins:
        if name not in table:
            continue
        pin = table[name]
        for field in ("direction", "use"):
            if pin[field] != reference[field]:
                fail("%s %s %s, reference %s" % (name, field, pin[field], reference[field]))
        if reference["use"] != "SIGNAL":
            supplies += 1
            continue
        faults = []
        if len(pin["ports"]) != 1 or len(reference["ports"]) != 1:
            faults.append("has %d ports, reference %d" % (len(pin["ports"]), len(reference["ports"])))
        else:
            port, reference_port = pin["ports"][0], reference["ports"][0]
            place = edge_place(port, die, name in centred)
            reference_place = edge_place(reference_port, reference_die, name in centred)
            if reference_place is None:
                faults.append("has no single edge in the reference")
            elif place is None:
                faults.append("placed %s, on no single edge" % placement(port))
            else:
                along.setdefault(place[0], []).append((place[1], name))
                reference_along.setdefault(reference_place[0], []).append((reference_place[1], name))
                allowed = tolerance if name in centred else Decimal("0.0005")
                if place[0] != reference_place[0] or place[2] != reference_place[2] \
                        or abs(place[3] - reference_place[3]) > allowed:
                    faults.append("placed %s, reference %s" % (place_text(place), place_text(reference_place)))
            if port["shapes"] != reference_port["shapes"] or (port["at"] and port["at"][2]) != reference_port["at"][2]:
                faults.append("shape %s %s, reference %s %s" % (
                    " ".join(shape_text(shape) for shape in port["shapes"]), port["at"][2] if port["at"] else "unplaced",
                    " ".join(shape_text(shape) for shape in reference_port["shapes"]), reference_port["at"][2]))
        if faults and name in moves:
            moved += 1
            for fault in faults:
                report("moved", "%s %s, allowed: %s" % (name, fault, moves[name]))
        else:
            for fault in faults:
                fail("%s %s" % (name, fault))
    report("note", "%d supply pins by name, direction and use alone, since the grid's straps follow the die" % supplies)

    # Order along each edge
    for edge in ("west", "south", "east", "north"):
        names = [name for _, name in sorted(along.get(edge, []))]
        reference_names = [name for _, name in sorted(reference_along.get(edge, []))]
        if names == reference_names:
            if names:
                report("pass", "%s edge: %d pins in the reference's order" % (edge, len(names)))
        else:
            position = next((i for i, (a, b) in enumerate(zip(names, reference_names)) if a != b),
                            min(len(names), len(reference_names)))
            fail("%s edge: %d pins, reference %d; pin %d is %s, reference %s" % (
                edge, len(names), len(reference_names), position + 1,
                names[position] if position < len(names) else "none",
                reference_names[position] if position < len(reference_names) else "none"))
    for name in moves:
        if name not in reference_table:
            report("note", "%s is listed as an allowed move but is not in the reference" % name)
    return failures, moved


# Command line
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", help="DEF to check, or to write the reference from")
parser.add_argument("--reference", required=True, help="reference pin list")
parser.add_argument("--moves", help="allowed moves, one pin and its reason a line")
parser.add_argument("--write", metavar="SOURCE", help="write the reference from the DEF; SOURCE names its release and commit")
parser.add_argument("--on-own-die", action="store_true", help="hold each pin to its edge on a die of another size")
parser.add_argument("--centred", action="append", default=[], metavar="PIN", help="a pin held to the middle of its edge")
parser.add_argument("--centre-tolerance", type=Decimal, default=Decimal("0"), metavar="UM",
                    help="how far a centred pin may stand off the reference's distance from the middle")
arguments = parser.parse_args()

if arguments.write:
    try:
        die, pins = read_def(arguments.def_file)
        if not pins:
            raise ReadError("%s lists no pins" % arguments.def_file)
        command = shlex.join(["python3"] + sys.argv)
        write_reference(arguments.reference, "# Generated from %s by: %s" % (arguments.write, command), die, pins)
    except (OSError, ReadError) as error:
        sys.exit("cannot write the reference: %s" % error)
    print("wrote %d pins to %s" % (len(pins), arguments.reference))
    sys.exit(0)

try:
    reference_die, reference_pins = read_reference(arguments.reference)
    if not reference_pins:
        raise ReadError("%s lists no pins" % arguments.reference)
    die, pins = read_def(arguments.def_file)
    if not pins:
        raise ReadError("%s lists no pins" % arguments.def_file)
    if arguments.moves is None:
        moves, moves_note = {}, "none, no list given"
    else:
        try:
            moves = read_moves(arguments.moves)
            moves_note = "%d listed in %s" % (len(moves), arguments.moves) if moves else "none, %s is empty" % arguments.moves
        except FileNotFoundError:
            moves, moves_note = {}, "none, %s is absent" % arguments.moves
except (OSError, ReadError) as error:
    print("FAIL  cannot read: %s" % error)
    print("pins: FAIL, the check could not run")
    sys.exit(2)

print("allowed moves: %s" % moves_note)
if arguments.on_own_die:
    failures, moved = check_on_die(die, pins, reference_die, reference_pins, moves, set(arguments.centred),
                                   arguments.centre_tolerance)
else:
    failures, moved = check(die, pins, reference_die, reference_pins, moves)
allowed = ", %d moved as allowed" % moved if moved else ""
if failures:
    plural = "s" if failures > 1 else ""
    print("pins: FAIL, %d difference%s from %s%s" % (failures, plural, arguments.reference, allowed))
    sys.exit(1)
print("pins: pass, %d pins %s %s%s" % (len(pins), "on their edges as in" if arguments.on_own_die else "as in",
                                       arguments.reference, allowed))
