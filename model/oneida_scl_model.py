#!/usr/bin/env python3
import sys

DIRECTIONS = 16

# 52707379 rather than round(pi * 2**24) = 52707179, to match the hardware constant
PI_Q24 = 52707379

# address: name, width, reset value, low, high, even only
REGISTERS = {
    0x00: ("SRC_WIDTH", 12, 1920, 2, 2048, True),
    0x01: ("SRC_HEIGHT", 11, 1080, 1, 2047, False),
    0x02: ("OUT_WIDTH", 11, 1920, 2, 1920, True),
    0x03: ("OUT_HEIGHT", 11, 1080, 1, 2047, False),
    0x04: ("ORIGIN_X", 11, 0, None, None, False),
    0x05: ("ORIGIN_Y", 11, 0, None, None, False),
    0x06: ("FRAC_X", 16, 0, None, None, False),
    0x07: ("FRAC_Y", 16, 0, None, None, False),
    0x08: ("STEP_X", 17, 0x10000, 0x2000, 0x10000, False),
    0x09: ("STEP_Y", 17, 0x10000, 0x2000, 0x10000, False),
    0x0A: ("ENERGY_MIN", 24, 4096, None, None, False),
    0x0B: ("COHERENCE_MIN", 5, 4, 0, 16, False),
    0x0C: ("ALIAS_T1", 13, 512, None, None, False),
    0x0D: ("ALIAS_T2", 13, 1024, None, None, False),
    0x0E: ("ALIAS_T3", 13, 2048, None, None, False),
    0x10: ("KERNEL_INDEX", 10, 0, None, None, False),
    0x11: ("KERNEL_DATA", 24, 0, None, None, False),
}

ADDRESS = {entry[0]: address for address, entry in REGISTERS.items()}

BLACK = (128 << 8) | 16


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


# arithmetic units

def cs(num, den):
    u = num % (2 * den)
    sign = 1
    if u > den:
        u -= den
        sign = -1
    x = (PI_Q24 * u) // den
    x2 = (x * x) >> 24

    sine = 0
    term = x
    for i in range(1, 13):
        sine += term if i % 2 else -term
        term = ((term * x2) >> 24) // ((2 * i) * (2 * i + 1))

    cosine = 0
    term = 1 << 24
    for i in range(1, 13):
        cosine += term if i % 2 else -term
        term = ((term * x2) >> 24) // ((2 * i - 1) * (2 * i))

    return (sign * cosine + 512) >> 10, (sign * sine + 512) >> 10


def cot_q8(d, D):
    c, s = cs(d, D)
    magnitude = min(2047, (abs(c) * 256 + s // 2) // s)
    return magnitude if c > 0 else -magnitude if c < 0 else 0


def catmull(p):
    n0 = -p ** 3 + 128 * p ** 2 - 4096 * p
    n2 = -3 * p ** 3 + 256 * p ** 2 + 4096 * p
    n3 = p ** 3 - 64 * p ** 2
    w0 = (n0 + 1024) >> 11
    w2 = (n2 + 1024) >> 11
    w3 = (n3 + 1024) >> 11
    return w0, 256 - w0 - w2 - w3, w2, w3


_boundaries = {}
_slopes = {}


def boundaries(D):
    if D not in _boundaries:
        _boundaries[D] = [cs(2 * k - 1 + 2 * D, D) for k in range(D)]
    return _boundaries[D]


def slopes(D):
    if D not in _slopes:
        _slopes[D] = [0] + [cot_q8(d, D) for d in range(1, D)]
    return _slopes[D]


def alias_score(P):
    score = 0
    for i in range(4):
        for j in range(1, 3):
            score += abs(P[i][j - 1] - 2 * P[i][j] + P[i][j + 1])
    for i in range(1, 3):
        for j in range(4):
            score += abs(P[i - 1][j] - 2 * P[i][j] + P[i + 1][j])
    return score


def tensor(P, energy_min, coherence_min, t1, t2, t3, D):
    sxx = syy = sxy = 0
    for i in range(3):
        for j in range(3):
            gx = P[i][j + 1] - P[i][j] + P[i + 1][j + 1] - P[i + 1][j]
            gy = P[i + 1][j] - P[i][j] + P[i + 1][j + 1] - P[i][j + 1]
            sxx += gx * gx
            syy += gy * gy
            sxy += gx * gy

    # coherence
    a = sxx - syy
    b = 2 * sxy
    trace = sxx + syy
    big = max(abs(a), abs(b))
    small = min(abs(a), abs(b))
    difference = big + (small >> 1)
    k = sum(1 for t in range(1, 17) if 16 * difference >= t * trace)
    if trace < energy_min or k < coherence_min:
        k = 0

    # direction
    ea = syy - sxx
    eb = -2 * sxy
    tests = [1 if eb * ck - ea * sk >= 0 else 0 for ck, sk in boundaries(D)]
    direction = 0
    for index in range(D):
        if tests[index] and not tests[(index + 1) % D]:
            direction = index
            break

    # bandwidth
    score = alias_score(P)
    bw = (score > t1) + (score > t2) + (score > t3)
    return k, direction, bw


def directional(window, d, px, py, D):
    if d == 0:
        row = 1 + (py >= 32)
        weights = catmull(px)
        taps = [window[row][6 + j] for j in range(4)]
    else:
        slope = slopes(D)[d]
        weights = catmull(py)
        taps = []
        for i in range(4):
            column = 7 + ((px * 256 + ((i - 1) * 64 - py) * slope + 8192) >> 14)
            taps.append(window[i][clamp(column, 0, 15)])
    return sum(w * t for w, t in zip(weights, taps))


def polyphase(P, kv, kh):
    total = 0
    for j in range(4):
        column = sum(kv[i] * P[i][j] for i in range(4))
        total += kh[j] * clamp((column + 32) >> 6, 0, 4095)
    return total


def blend(k, V, Q):
    z = k * 64 * V + (16 - k) * Q
    return clamp((z + 131072) >> 18, 0, 255)


def chroma_value(C, cv, ch):
    total = 0
    for q in range(4):
        column = sum(cv[i] * C[i][q] for i in range(4))
        total += ch[q] * clamp((column + 32) >> 6, 0, 4095)
    return clamp((total + 8192) >> 14, 0, 255)


def linear_table():
    return [(0, 1024 - 16 * (entry & 63), 16 * (entry & 63), 0) for entry in range(256)]


# stream interpreter

class Frame:
    def __init__(self, index, settings, luma, chroma):
        self.index = index
        self.settings = settings
        self.luma = luma
        self.chroma = chroma
        self.rows = {}
        self.complete = 0
        self.beats = []
        self.closed = None
        self.discarded = False
        self._image = None

        height = settings["SRC_HEIGHT"]
        n_first = settings["ORIGIN_Y"]
        n_last = (settings["ORIGIN_Y"] * 65536 + settings["FRAC_Y"]
                  + (settings["OUT_HEIGHT"] - 1) * settings["STEP_Y"]) >> 16
        self.r_lo = clamp(n_first - 1, 0, height - 1)
        self.r_hi = clamp(n_last + 2, 0, height - 1)

    @property
    def last_row(self):
        return self.complete - 1

    def stored(self, row):
        return self.r_lo <= row <= self.r_hi

    def image(self, directions=DIRECTIONS):
        if self.discarded:
            return None
        if self._image is None:
            self._image = render(self, directions)
        return self._image


class Stream:
    def __init__(self, directions=DIRECTIONS):
        self.directions = directions
        self.frames = []
        self.input_errors = 0
        self.reset()

    def reset(self):
        self.registers = {entry[0]: entry[2] for entry in REGISTERS.values()}
        self.luma = linear_table()
        self.chroma = linear_table()
        self.held_taps = (0, 0)
        self.frame = None
        self.dropping = True

    def error(self):
        self.input_errors += 1

    def write(self, data):
        address = data >> 24
        value = data & 0xFFFFFF
        if address not in REGISTERS:
            self.error()
            return "write"
        name, width, _, low, high, even = REGISTERS[address]
        value &= (1 << width) - 1

        if name == "KERNEL_DATA":
            index = self.registers["KERNEL_INDEX"]
            taps = (signed12(value), signed12(value >> 12))
            if index & 1:
                table = self.chroma if index >> 9 else self.luma
                table[(index >> 1) & 255] = self.held_taps + taps
            else:
                self.held_taps = taps
            self.registers["KERNEL_INDEX"] = (index + 1) & 0x3FF
            return "kernel"

        stored = value
        if even:
            stored &= ~1
        if low is not None:
            stored = clamp(stored, low, high)
        if stored != value:
            self.error()
        self.registers[name] = stored
        return "write"

    def close(self, reason):
        frame = self.frame
        self.frame = None
        frame.closed = reason
        if frame.last_row < frame.r_lo:
            frame.discarded = True
            if reason == "early":
                self.error()
        return frame.index

    def end_row(self):
        frame = self.frame
        width = frame.settings["SRC_WIDTH"] // 2
        beats = frame.beats
        frame.beats = []
        padding = 0
        if len(beats) < width:
            padding = width - len(beats)
            beats = beats + [beats[-1]] * padding
            self.error()
        elif len(beats) > width:
            beats = beats[:width]
            self.error()

        row = frame.complete
        if frame.stored(row):
            luma = []
            for data in beats:
                luma.append(data & 255)
                luma.append((data >> 16) & 255)
            frame.rows[row] = (luma,
                               [(data >> 8) & 255 for data in beats],
                               [(data >> 24) & 255 for data in beats])
        frame.complete += 1
        info = {"row": row, "row_end": True, "pad": padding, "stored": frame.stored(row)}
        if frame.complete == frame.settings["SRC_HEIGHT"]:
            self.close("end")
            info["closes"] = [frame.index]
        return info

    def open_frame(self, data, tlast):
        settings = {name: value for name, value in self.registers.items()
                    if name not in ("KERNEL_INDEX", "KERNEL_DATA")}
        frame = Frame(len(self.frames), settings, list(self.luma), list(self.chroma))
        self.frames.append(frame)
        self.frame = frame
        frame.beats = [data]
        info = {"kind": "first", "frame": frame.index, "row": 0, "stored": frame.stored(0)}
        if tlast:
            info.update(self.end_row())
        return info

    def beat(self, tuser, tlast, data):
        if self.dropping:
            if not tuser & 1:
                return {"kind": "drop", "closes": []}
            self.dropping = False

        closes = []
        if tuser & 1 and self.frame is not None:
            if self.frame.beats and not tuser & 2:
                self.error()
            closes.append(self.close("early"))

        if tuser & 2:
            info = {"kind": self.write(data)}
        elif tuser == 1:
            info = self.open_frame(data, tlast)
        elif self.frame is not None:
            frame = self.frame
            info = {"kind": "pixel", "frame": frame.index, "row": frame.complete,
                    "stored": frame.stored(frame.complete)}
            frame.beats.append(data)
            if tlast:
                info.update(self.end_row())
        else:
            info = {"kind": "drop"}
            if tlast:
                self.error()
        info["closes"] = closes + info.get("closes", [])
        return info

    def run_reset(self):
        if self.frame is not None:
            self.close("reset")
        self.reset()

    def run(self, items, trace=None):
        for item in items:
            if item[0] == "B":
                info = self.beat(item[1], item[2], item[3])
                if trace is not None:
                    trace.append(info)
            elif item[0] == "R":
                self.run_reset()
        return self


def run_stream(items, directions=DIRECTIONS, trace=None):
    stream = Stream(directions)
    stream.run(items, trace)
    if stream.frame is not None:
        stream.close("unfinished")
    return stream


# rendering

def render(frame, directions=DIRECTIONS):
    settings = frame.settings
    src_width = settings["SRC_WIDTH"]
    pairs = src_width // 2
    last_row = min(frame.last_row, settings["SRC_HEIGHT"] - 1)
    out_width = settings["OUT_WIDTH"]
    energy_min = settings["ENERGY_MIN"]
    coherence_min = settings["COHERENCE_MIN"]
    thresholds = (settings["ALIAS_T1"], settings["ALIAS_T2"], settings["ALIAS_T3"])
    origin_x = settings["ORIGIN_X"] * 65536 + settings["FRAC_X"]
    origin_y = settings["ORIGIN_Y"] * 65536 + settings["FRAC_Y"]

    image = []
    for y in range(settings["OUT_HEIGHT"]):
        position_y = origin_y + y * settings["STEP_Y"]
        n = position_y >> 16
        py = (position_y >> 10) & 63
        rows = []
        for i in range(4):
            row = clamp(n - 1 + i, 0, last_row)
            assert frame.stored(row)
            rows.append(frame.rows[row])
        luma_rows = [row[0] for row in rows]
        kv = [frame.luma[bw * 64 + py] for bw in range(4)]
        cv = [frame.chroma[bw * 64 + py] for bw in range(4)]

        line = []
        for x in range(out_width):
            position_x = origin_x + x * settings["STEP_X"]
            m = position_x >> 16
            px = (position_x >> 10) & 63
            columns = [clamp(m - 7 + c, 0, src_width - 1) for c in range(16)]
            window = [[luma[c] for c in columns] for luma in luma_rows]
            P = [window[i][6:10] for i in range(4)]
            k, d, bw = tensor(P, energy_min, coherence_min, *thresholds, directions)
            V = directional(window, d, px, py, directions)
            Q = polyphase(P, kv[bw], frame.luma[bw * 64 + px])
            luma_out = blend(k, V, Q)

            if x % 2 == 0:
                mc = position_x >> 17
                pc = (position_x >> 11) & 63
                pair_columns = [clamp(mc - 1 + q, 0, pairs - 1) for q in range(4)]
                ch = frame.chroma[bw * 64 + pc]
                cb = [[row[1][q] for q in pair_columns] for row in rows]
                cr = [[row[2][q] for q in pair_columns] for row in rows]
                pair = (chroma_value(cb, cv[bw], ch), chroma_value(cr, cv[bw], ch))
            line.append((pair[x % 2] << 8) | luma_out)
        image.append(line)
    return image


# case files

def read_stim(path):
    items = []
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "B":
                items.append(("B", int(fields[1], 16), int(fields[2], 16), int(fields[3], 16)))
            elif fields[0] in "IAVSHTRE":
                items.append((fields[0],) + tuple(int(field) for field in fields[1:]))
            else:
                raise ValueError(f"{path}: unknown line: {text.strip()}")
    return items


def expect_lines(stream, directions=DIRECTIONS):
    lines = []
    for frame in stream.frames:
        settings = frame.settings
        lines.append(" ".join(str(value) for value in (
            "F", frame.index, int(frame.discarded), settings["OUT_WIDTH"], settings["OUT_HEIGHT"],
            settings["SRC_HEIGHT"], settings["ORIGIN_Y"], settings["FRAC_Y"], settings["STEP_Y"],
            frame.r_lo, frame.r_hi)))
        image = frame.image(directions)
        if image is None:
            continue
        for line in image:
            for start in range(0, len(line), 16):
                lines.append("P " + " ".join(f"{pixel:04x}" for pixel in line[start:start + 16]))
    lines.append(f"N {stream.input_errors}")
    return lines


def main(arguments):
    if len(arguments) not in (1, 2):
        print("usage: oneida_scl_model.py CASE.stim [DIRECTIONS]", file=sys.stderr)
        return 2
    directions = int(arguments[1]) if len(arguments) == 2 else DIRECTIONS
    stream = run_stream(read_stim(arguments[0]), directions)
    print("\n".join(expect_lines(stream, directions)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
