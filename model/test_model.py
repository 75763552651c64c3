#!/usr/bin/env python3
import math
import random
import sys

import oneida_scl_model as model

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def packet(**registers):
    beats = []
    names = list(registers)
    for position, name in enumerate(names):
        tuser = 3 if position == 0 else 2
        tlast = int(position == len(names) - 1)
        beats.append(("B", tuser, tlast, (model.ADDRESS[name] << 24) | registers[name]))
    return beats


def frame(luma, cb, cr):
    beats = []
    for row in range(len(luma)):
        pairs = len(cb[row])
        for q in range(pairs):
            data = (luma[row][2 * q] | (cb[row][q] << 8) | (luma[row][2 * q + 1] << 16)
                    | (cr[row][q] << 24))
            tuser = 1 if row == 0 and q == 0 else 0
            beats.append(("B", tuser, int(q == pairs - 1), data))
    return beats


def picture(width, height, seed):
    generator = random.Random(seed)
    luma = [[0] * width for _ in range(height)]
    for r in range(height):
        for c in range(width):
            edge = 220 if 3 * c - 2 * r > width else 30
            stripes = 60 if (c + r // 3) % 2 else 0
            luma[r][c] = min(255, edge + stripes if c < width // 2 else generator.randrange(256))
    cb = [[generator.randrange(256) for _ in range(width // 2)] for _ in range(height)]
    cr = [[(40 + 7 * q + 11 * r) % 256 for q in range(width // 2)] for r in range(height)]
    return luma, cb, cr


# hand-computed values
check(model.linear_table()[2 * 64 + 20] == (0, 704, 320, 0), "linear kernel of phase 20")
check(model.catmull(32) == (-16, 144, 144, -16), f"catmull(32) = {model.catmull(32)}")
check(model.cs(7, 4) == (11585, -11585), f"cs(7, 4) = {model.cs(7, 4)}")

# cs against floating point
for D in range(4, 17):
    angles = list(range(1, D)) + [2 * k - 1 + 2 * D for k in range(D)]
    for num in angles:
        c, s = model.cs(num, D)
        angle = math.pi * num / D
        check(abs(c - 16384 * math.cos(angle)) <= 1 and abs(s - 16384 * math.sin(angle)) <= 1,
              f"cs({num}, {D}) = {c}, {s}")

# catmull weights
for p in range(64):
    weights = model.catmull(p)
    check(sum(weights) == 256, f"catmull({p}) sums to {sum(weights)}")
    t = p / 64
    exact = ((-t ** 3 + 2 * t ** 2 - t) / 2, (3 * t ** 3 - 5 * t ** 2 + 2) / 2,
             (-3 * t ** 3 + 4 * t ** 2 + t) / 2, (t ** 3 - t ** 2) / 2)
    errors = [abs(w - 256 * e) for w, e in zip(weights, exact)]
    check(max(errors[0], errors[2], errors[3]) <= 0.5 and errors[1] <= 1.5, f"catmull({p}) = {weights}")

# identity at 1x with the reset kernels
width, height = 40, 7
luma, cb, cr = picture(width, height, 1)
for directions, energy_min, coherence_min in ((12, 4096, 4), (4, 0, 0), (16, 0, 16)):
    items = packet(SRC_WIDTH=width, SRC_HEIGHT=height, OUT_WIDTH=width, OUT_HEIGHT=height,
                   ENERGY_MIN=energy_min, COHERENCE_MIN=coherence_min, ALIAS_T1=100)
    stream = model.run_stream(items + frame(luma, cb, cr), directions)
    image = stream.frames[0].image(directions)
    expected = [[((cb[r][c // 2] if c % 2 == 0 else cr[r][c // 2]) << 8) | luma[r][c]
                 for c in range(width)] for r in range(height)]
    check(image == expected, f"1x identity fails with {directions} directions")
    check(stream.input_errors == 0, "1x identity pulses err_input")

# clamped writes, unknown addresses and kernel writes
items = packet(SRC_WIDTH=0x7FF, OUT_WIDTH=1921, STEP_X=0x1000, COHERENCE_MIN=17, ORIGIN_X=0x800)
items += [("B", 3, 0, (0x0F << 24)), ("B", 2, 0, (0x10 << 24) | 0x3FE),
          ("B", 2, 0, (0x11 << 24) | 0x00A005), ("B", 2, 1, (0x11 << 24) | 0xFFF7D0)]
items += [("B", 3, 1, (0x11 << 24) | 0x001002)]
stream = model.run_stream(items + frame([[1, 2]], [[3]], [[4]]))
settings = stream.frames[0].settings
check((settings["SRC_WIDTH"], settings["OUT_WIDTH"], settings["STEP_X"], settings["COHERENCE_MIN"],
       settings["ORIGIN_X"]) == (2046, 1920, 0x2000, 16, 0), f"clamped settings {settings}")
check(stream.frames[0].chroma[255] == (5, 10, 2000, -1), "kernel entry write")
check(stream.frames[0].luma[0] == (0, 1024, 0, 0), "half-0 write changed the table")
check(stream.input_errors == 6, f"{stream.input_errors} err_input pulses for 6 causes")

# early closure, discard and reset
luma, cb, cr = picture(8, 6, 2)
items = packet(SRC_WIDTH=8, SRC_HEIGHT=6, OUT_WIDTH=8, OUT_HEIGHT=6)
items += frame(luma[:3], cb[:3], cr[:3])[:-2] + frame(luma, cb, cr)[:1] + [("R",)]
items += [("B", 0, 1, 0), ("B", 2, 1, 0)] + packet(SRC_WIDTH=8, SRC_HEIGHT=1) + frame(luma, cb, cr)[:4]
stream = model.run_stream(items)
first, second, third = stream.frames
check(not first.discarded and first.last_row == 1, "closure inside row 2")
check(first.image()[5] == first.image()[2], "rows past the last complete row")
check(second.discarded and second.closed == "reset", "reset of a frame with no stored row")
check(third.closed == "end" and third.settings["OUT_WIDTH"] == 1920, "frame after reset")
check(stream.input_errors == 1, f"{stream.input_errors} err_input pulses for 1 cause")

for message in failures:
    print("FAIL", message)
print(f"{len(failures)} failures")
sys.exit(1 if failures else 0)
