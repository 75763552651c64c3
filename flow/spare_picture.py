#!/usr/bin/env python3
"""Draws the die, the macros and the spare groups of a spare map as a small PNG."""

import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="macro LEFs, for their sizes")
parser.add_argument("--map", required=True, help="spare map of flow/tapeout_patch.tcl")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--out", required=True)
args = parser.parse_args()

sizes = {}
for lef in args.lef:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

die = None
macros = []
units = 1000.0
with open(args.def_file) as layout:
    for line in layout:
        line = line.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("- ") and any(master in line for master in sizes):
            found = re.match(r"-\s+\S+\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if found and found.group(1) in sizes:
                width, height = sizes[found.group(1)]
                if found.group(4) in ("R90", "R270", "MXR90", "MYR90"):
                    width, height = height, width
                x, y = float(found.group(2)) / units, float(found.group(3)) / units
                macros.append((x, y, x + width, y + height))
        elif line.startswith("END COMPONENTS"):
            break
if die is None or not macros:
    raise SystemExit(f"no die area or no macros read from {args.def_file}")

groups = []
for line in open(args.map):
    found = re.match(r"group\s+\S+\s+x\s+([-\d.]+)\s+y\s+([-\d.]+)\s+cells", line)
    if found:
        groups.append((float(found.group(1)), float(found.group(2))))
if not groups:
    raise SystemExit(f"no groups read from {args.map}")

scale = args.width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
pixels = [[(255, 255, 255)] * args.width for _ in range(height)]


def fill(left, bottom, right, top, colour):
    x0 = max(0, int((left - die[0]) * scale))
    x1 = min(args.width, int((right - die[0]) * scale) + 1)
    y0 = max(0, int((die[3] - top) * scale))
    y1 = min(height, int((die[3] - bottom) * scale) + 1)
    for row in range(y0, y1):
        pixels[row][x0:x1] = [colour] * (x1 - x0)


fill(die[0], die[1], die[2], die[3], (235, 235, 235))
for box in macros:
    fill(*box, (120, 120, 140))
for x, y in groups:
    fill(x, y - 8, x + 60, y + 12, (200, 30, 30))

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
png = b"\x89PNG\r\n\x1a\n"
for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)),
                   (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
    png += struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
open(args.out, "wb").write(png)
print(f"{len(groups)} spare groups and {len(macros)} macros drawn into {args.out}")
