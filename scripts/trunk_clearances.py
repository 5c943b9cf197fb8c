# Clearance blockages beside the clock trunks of a routed DEF, for a metal-only ECO's route
import argparse
import re
from collections import defaultdict

BUCKET = 20000
VIA_PAD = 300
END = 1000


def segments(body, widths):
    """Wire rectangles of a net's regular routing, by layer, in database units."""
    found = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        match = re.match(r"\s*(\w+)\s+(.*)", statement, re.S)
        if not match or match.group(1) not in widths:
            continue
        layer = match.group(1)
        half = widths[layer] // 2
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2)):
            px = int(x) if x != "*" else points[-1][0]
            py = int(y) if y != "*" else points[-1][1]
            points.append((px, py))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            found.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        # Vias, as a pad on the metal below and above, larger than any of
        # the kit's enclosures
        for x, y, via in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s+(\w*Via\d\w*)", match.group(2)):
            px = int(x) if x != "*" else points[0][0]
            py = int(y) if y != "*" else points[0][1]
            level = int(re.search(r"Via(\d)", via).group(1))
            for metal in ("Metal%d" % level, "Metal%d" % (level + 1)):
                found.append((metal, px - VIA_PAD, py - VIA_PAD, px + VIA_PAD, py + VIA_PAD))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--layers", nargs="+", required=True,
                        help="LAYER:WIDTH:SPACING:RULE_SPACING in database units: wire width, least spacing, trunk spacing")
    parser.add_argument("--min-length", type=int, default=10000)
    parser.add_argument("--changed", help="changed nets, whose cells keep the strips away")
    parser.add_argument("--reach", type=int, default=3000)
    args = parser.parse_args()
    widths = {}
    spacings = {}
    for entry in args.layers:
        layer, width, spacing, rule = entry.split(":")
        widths[layer] = int(width)
        spacings[layer] = (int(spacing), int(rule))

    text = open(args.def_file).read()
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    shapes = []
    trunks = []
    for match in re.finditer(r"\n    - (\S+)(.*?);", nets, re.S):
        found = segments(match.group(2), widths)
        shapes.extend(found)
        if "NONDEFAULTRULE" in match.group(2):
            trunks.extend(shape for shape in found
                          if max(shape[3] - shape[1], shape[4] - shape[2]) >= args.min_length)

    # Cells of the changed nets, near which no strip stands, so that the
    # changed nets reach their pins
    places = []
    if args.changed:
        changed = set(line.strip() for line in open(args.changed) if line.strip())
        components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
        where = {name: (int(x), int(y)) for name, x, y in
                 re.findall(r"\n    - (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", components)}
        for match in re.finditer(r"\n    - (\S+)(.*?);", nets, re.S):
            if match.group(1) in changed:
                for inst in re.findall(r"\( (\S+) \S+ \)", match.group(2)):
                    if inst in where:
                        places.append(where[inst])

    # Buckets of every shape, by layer
    index = defaultdict(list)
    for number, (layer, x0, y0, x1, y1) in enumerate(shapes):
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                index[(layer, bx, by)].append(number)

    # Thin strips along both long sides of each trunk shape, a micron short of
    # its ends, from the least spacing out to where the trunk's own spacing
    # less the least spacing ends: a wire keeps the least spacing from the
    # strip, so the trunk's spacing from the trunk.
    kept = 0
    strips = []
    for layer, x0, y0, x1, y1 in trunks:
        near, rule = spacings[layer]
        far = max(rule - near, near + 10)
        if x1 - x0 >= y1 - y0:
            strips += [(layer, "x", x0 + END, y1 + near, x1 - END, y1 + far),
                       (layer, "x", x0 + END, y0 - far, x1 - END, y0 - near)]
        else:
            strips += [(layer, "y", x1 + near, y0 + END, x1 + far, y1 - END),
                       (layer, "y", x0 - far, y0 + END, x0 - near, y1 - END)]

    # Each strip is cut where a shape of any net comes nearer than the least
    # spacing, and pieces under a micron are dropped.
    pieces = []
    for layer, along, bx0, by0, bx1, by1 in strips:
        if bx1 <= bx0 or by1 <= by0:
            continue
        near = spacings[layer][0]
        cuts = []
        for bx in range((bx0 - near) // BUCKET, (bx1 + near) // BUCKET + 1):
            for by in range((by0 - near) // BUCKET, (by1 + near) // BUCKET + 1):
                for number in index[(layer, bx, by)]:
                    _, sx0, sy0, sx1, sy1 = shapes[number]
                    if sx0 < bx1 + near and sx1 > bx0 - near and sy0 < by1 + near and sy1 > by0 - near:
                        cuts.append((sx0 - near, sx1 + near) if along == "x" else (sy0 - near, sy1 + near))
        start, end = (bx0, bx1) if along == "x" else (by0, by1)
        for low, high in sorted(cuts):
            if low > start:
                pieces.append((layer, along, start, min(low, end), bx0, by0, bx1, by1))
            start = max(start, high)
        if start < end:
            pieces.append((layer, along, start, end, bx0, by0, bx1, by1))
    with open(args.out, "w") as out:
        for layer, along, start, end, bx0, by0, bx1, by1 in pieces:
            if end - start < 1000:
                continue
            if along == "x":
                box = (start, by0, end, by1)
            else:
                box = (bx0, start, bx1, end)
            if any(box[0] - args.reach < x < box[2] + args.reach and box[1] - args.reach < y < box[3] + args.reach
                   for x, y in places):
                continue
            if along == "x":
                out.write("%s %d %d %d %d\n" % (layer, start, by0, end, by1))
            else:
                out.write("%s %d %d %d %d\n" % (layer, bx0, start, bx1, end))
            kept += 1
    print("trunk clearances: %d strips beside %d long trunk shapes" % (kept, len(trunks)))


if __name__ == "__main__":
    main()
