import argparse
import re
import struct
import zlib

import numpy as np


def read_die(def_file):
    units = 1000
    die = None
    macros = []
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("END COMPONENTS"):
                break
            else:
                found = re.match(r"\s*- (\S+) (RM_IHPSG13\S+) .*(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    macros.append((found.group(2), int(found.group(3)), int(found.group(4)), found.group(5)))
    return units, die, macros


def macro_size(lef_files, name):
    for lef in lef_files:
        with open(lef) as text:
            inside = False
            for line in text:
                if line.startswith(f"MACRO {name}"):
                    inside = True
                elif inside and line.strip().startswith("SIZE"):
                    width, height = re.findall(r"[\d.]+", line)[:2]
                    return float(width), float(height)
    raise SystemExit(f"congestion map: no size for {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pitch", action="append", required=True, help="LAYER:PITCH_UM")
    parser.add_argument("--reserve", action="append", default=[], help="LAYER:SHARE")
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--scale", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, macros = read_die(args.def_file)
    gcell = round(args.gcell * units)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell

    pitch = {entry.split(":")[0]: float(entry.split(":")[1]) for entry in args.pitch}
    reserve = {entry.split(":")[0]: float(entry.split(":")[1]) for entry in args.reserve}
    capacity = {layer: args.gcell / pitch[layer] * (1.0 - reserve.get(layer, 0.0)) for layer in pitch}
    demand = {layer: np.zeros((rows, columns)) for layer in pitch}

    # a guide that spans gcells is a wire along its layer, and takes a track in each of them
    with open(args.guides) as text:
        for line in text:
            parts = line.split()
            if len(parts) != 5 or parts[4] not in demand:
                continue
            left, bottom, right, top = (int(value) for value in parts[:4])
            first_column = (left - die[0]) // gcell
            last_column = (right - die[0] - 1) // gcell
            first_row = (bottom - die[1]) // gcell
            last_row = (top - die[1] - 1) // gcell
            if first_column == last_column and first_row == last_row:
                continue
            demand[parts[4]][first_row:last_row + 1, first_column:last_column + 1] += 1

    use = np.zeros((rows, columns))
    for layer in demand:
        use = np.maximum(use, demand[layer] / capacity[layer])
    print(f"congestion map: {columns} x {rows} gcells, guides at most {use.max():.2f} times the tracks left")

    # blue through green and yellow to red at full use, macros grey
    levels = np.clip(use, 0.0, 1.2) / 1.2
    red = np.clip(2.0 * levels - 0.6, 0.0, 1.0)
    green = np.clip(1.6 - np.abs(2.4 * levels - 1.4), 0.0, 1.0)
    blue = np.clip(1.0 - 2.5 * levels, 0.0, 1.0)
    image = (np.stack([red, green, blue], axis=2) * 255).astype(np.uint8)
    sizes = {}
    for name, x, y, orient in macros:
        if name not in sizes:
            sizes[name] = macro_size(args.lef, name)
        width, height = sizes[name]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        first_column = (x - die[0]) // gcell
        first_row = (y - die[1]) // gcell
        last_column = (x + round(width * units) - die[0]) // gcell
        last_row = (y + round(height * units) - die[1]) // gcell
        image[first_row:last_row, first_column:last_column] = (96, 96, 96)

    # north up, each gcell a square of pixels
    image = np.repeat(np.repeat(image[::-1], args.scale, axis=0), args.scale, axis=1)
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(args.out, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
