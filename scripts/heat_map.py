#!/usr/bin/env python3
"""Draw a gcell table (x0,y0,x1,y1,value in %) as a PNG, with block outlines from a DEF."""

import argparse
import re
import struct
import zlib


def colour(value):
    # 0% dark blue, 50% green, 80% yellow, 100% and over red
    stops = [(0, (20, 30, 90)), (50, (40, 160, 60)), (80, (230, 210, 40)), (100, (220, 30, 30))]
    if value >= 100:
        return stops[-1][1]
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def blocks(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r'MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)', text, re.S):
            sizes[name] = (float(width), float(height))
    text = open(def_path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    found = []
    pattern = r'- (\S+) (\S+) .*?(?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)'
    for name, master, x, y, orient in re.findall(pattern, text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            found.append((int(x) / units, int(y) / units, width, height))
    return found


def write_png(path, pixels, width, height):
    raw = b''.join(b'\x00' + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('table')
    parser.add_argument('png')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='*', default=[])
    parser.add_argument('--um-per-pixel', type=float, default=4.0)
    parser.add_argument('--window', nargs=4, type=float, metavar=('X0', 'Y0', 'X1', 'Y1'),
                        help='draw only this part of the die, in um')
    parser.add_argument('--below', metavar='MASTER',
                        help='draw only the part of the die below the lowest block of this master')
    args = parser.parse_args()
    if args.below:
        text = open(args.def_path).read()
        units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
        die = [int(v) / units for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
        rows = re.findall(r'- \S+ ' + re.escape(args.below) + r' .*?(?:FIXED|FIRM|PLACED) \( -?\d+ (-?\d+) \)', text)
        if not rows:
            raise SystemExit(f'heat map: no block of {args.below} in {args.def_path}')
        args.window = [die[0], die[1], die[2], min(int(y) for y in rows) / units]

    cells = []
    with open(args.table) as table:
        next(table)
        for line in table:
            x0, y0, x1, y1, value = (float(v) for v in line.split(','))
            if args.window:
                wx0, wy0, wx1, wy1 = args.window
                if x1 <= wx0 or x0 >= wx1 or y1 <= wy0 or y0 >= wy1:
                    continue
                x0, x1 = max(x0, wx0) - wx0, min(x1, wx1) - wx0
                y0, y1 = max(y0, wy0) - wy0, min(y1, wy1) - wy0
            cells.append((x0, y0, x1, y1, value))
    if not cells:
        raise SystemExit('heat map: the table is empty')
    scale = args.um_per_pixel
    width = int(max(c[2] for c in cells) / scale) + 1
    height = int(max(c[3] for c in cells) / scale) + 1
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for x0, y0, x1, y1, value in cells:
        for y in range(int(y0 / scale), min(height, int(y1 / scale) + 1)):
            for x in range(int(x0 / scale), min(width, int(x1 / scale) + 1)):
                pixels[height - 1 - y][x] = colour(value)
    for x, y, w, h in blocks(args.def_path, args.lef):
        if args.window:
            x, y = x - args.window[0], y - args.window[1]
            w, h = min(w, args.window[2] - args.window[0] - x), min(h, args.window[3] - args.window[1] - y)
            if w <= 0 or h <= 0 or x < 0 or y < 0:
                continue
        left, right = int(x / scale), min(width - 1, int((x + w) / scale))
        bottom, top = int(y / scale), min(height - 1, int((y + h) / scale))
        for px in range(left, right + 1):
            pixels[height - 1 - bottom][px] = pixels[height - 1 - top][px] = (255, 255, 255)
        for py in range(bottom, top + 1):
            pixels[height - 1 - py][left] = pixels[height - 1 - py][right] = (255, 255, 255)
    write_png(args.png, pixels, width, height)
    print(f'heat map: {len(cells)} gcells, highest {max(c[4] for c in cells):.0f}%, '
          f'{sum(1 for c in cells if c[4] > 100)} over 100%')


if __name__ == '__main__':
    main()
