#!/usr/bin/env python3
"""Draws a window of the revised layout as a PNG: the 1.3 wiring in grey, shapes that 1.3 adds on
Metal1 to Metal4 and Via1 to Via3 in red, shapes that it removes in blue, and the used spares in
green."""
import argparse
import struct
import zlib

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument('--before', required=True)
parser.add_argument('--after', required=True)
parser.add_argument('--top', required=True)
parser.add_argument('--def', dest='def_file', required=True, help='1.3 DEF, for the used spares')
parser.add_argument('--map', required=True, help='spare map with its used lines')
parser.add_argument('--window', required=True, help='left,bottom,right,top in um')
parser.add_argument('--scale', type=float, default=3.0, help='pixels per um')
parser.add_argument('--out', required=True)
args = parser.parse_args()

left, bottom, right, top = (float(value) for value in args.window.split(','))
width = int((right - left) * args.scale)
height = int((top - bottom) * args.scale)
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(box, colour):
    x0 = max(0, int((box[0] - left) * args.scale))
    x1 = min(width, int((box[2] - left) * args.scale) + 1)
    y0 = max(0, int((top - box[3]) * args.scale))
    y1 = min(height, int((top - box[1]) * args.scale) + 1)
    for row in range(y0, y1):
        pixels[row][x0:x1] = [colour] * max(0, x1 - x0)


layouts = []
for path in (args.before, args.after):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
window = db.DBox(left, bottom, right, top)

# layer numbers of the kit's stream map: Metal1 to Metal5 and the vias between them
wiring = [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0)]
changeable = wiring[:7]


def region(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    window_dbu = window.to_itype(layout.dbu)
    return db.Region(layout.top_cell().begin_shapes_rec_touching(index, window_dbu)) & db.Region(window_dbu)


greys = {(67, 0): (150, 170, 210), (66, 0): (150, 170, 210)}
for key in wiring:
    for polygon in region(layouts[1], key).decompose_trapezoids_to_region().each():
        box = polygon.bbox().to_dtype(layouts[1].dbu)
        fill((box.left, box.bottom, box.right, box.top), greys.get(key, (205, 205, 205)))

used = [line.split()[1] for line in open(args.map) if line.startswith('used ')]
placed = {}
for line in open(args.def_file):
    words = line.split()
    if len(words) > 2 and words[0] == '-' and words[1] in used:
        at = words.index('(') if '(' in words else None
        if at:
            placed[words[1]] = (int(words[at + 1]) / 1000.0, int(words[at + 2]) / 1000.0, words[2])
    if line.startswith('END COMPONENTS'):
        break
for name, (x, y, master) in placed.items():
    fill((x, y, x + (6.0 if 'inv_4' in master or 'a21oi' in master else 3.0), y + 3.78), (40, 160, 60))

for key in changeable:
    before, after = region(layouts[0], key), region(layouts[1], key)
    for polygon in (before - after).decompose_trapezoids_to_region().each():
        box = polygon.bbox().to_dtype(layouts[0].dbu)
        fill((box.left, box.bottom, box.right, box.top), (40, 80, 220))
    for polygon in (after - before).decompose_trapezoids_to_region().each():
        box = polygon.bbox().to_dtype(layouts[1].dbu)
        fill((box.left - 0.3, box.bottom - 0.3, box.right + 0.3, box.top + 0.3), (220, 30, 30))

raw = b''.join(b'\x00' + bytes(value for pixel in row for value in pixel) for row in pixels)
png = b'\x89PNG\r\n\x1a\n'
for kind, data in ((b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)),
                   (b'IDAT', zlib.compress(raw, 9)), (b'IEND', b'')):
    png += struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xFFFFFFFF)
open(args.out, 'wb').write(png)
print(f'revision picture: {args.out}, {width} x {height} pixels, {len(placed)} used spares')
