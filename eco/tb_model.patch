diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -349,7 +349,8 @@
                     self.kernel_windows.append((kernel_start, kernel_last))
                     kernel_start = None
                 open_frame = None
-                ended.update(range(len(frames)))
+                # only the frames begun by now end here; frames after the reset still take slots
+                ended.update(completed)
                 used.clear()
                 free_since = [t] * SLOTS
                 pending = waiting = open_at = None
@@ -838,6 +839,149 @@
     case.packet(**{name: values[name] for name in ALL_SETTINGS})
 
 
+# Release 1.1, OUTPUT_RANGE. With coherence held at zero (ENERGY_MIN above any trace) and the linear
+# kernels at 2x in each direction from row and column 0, the output pixels carry the samples, the midpoints of
+# two and the means of four, all without rounding, so that sums land on the clip bounds exactly: a luma pair
+# summing to 31 or 471 sits on 15.5 or 235.5, a chroma pair summing to 31 or 481 on 15.5 or 240.5, and the
+# samples 14 to 17, 234 to 242 and the ends of the range lie on each side of them.
+BOUND_LUMA = (0, 14, 15, 15, 16, 16, 17, 30, 128, 200, 233, 234, 235, 235, 236, 236, 237, 255, 13, 15, 17, 18,
+              14, 16, 240, 238, 236, 234, 232, 235, 237, 16, 15, 14, 1, 250, 236, 235, 234, 16, 15, 31, 64, 100,
+              220, 245, 235, 236)
+BOUND_CB = (0, 14, 15, 15, 16, 16, 17, 128, 235, 236, 238, 240, 240, 241, 241, 242, 255, 239, 241, 20, 15, 16,
+            250, 5)
+BOUND_CR = (255, 242, 241, 240, 239, 240, 236, 235, 234, 100, 17, 16, 16, 15, 14, 0, 241, 240, 15, 16, 237, 239,
+            3, 128)
+
+
+class BoundPicture:
+    def __init__(self, height):
+        self.width = len(BOUND_LUMA)
+        self.height = height
+        self.luma = []
+        self.cb = []
+        self.cr = []
+        for row in range(height):
+            def turn(values, step):
+                shift = step * row % len(values)
+                return list(values[shift:] + values[:shift])
+            luma, cb, cr = turn(BOUND_LUMA, 7), turn(BOUND_CB, 3), turn(BOUND_CR, 5)
+            if row % 2:
+                luma, cb, cr = luma[::-1], cb[::-1], cr[::-1]
+            self.luma.append(luma)
+            self.cb.append(cb)
+            self.cr.append(cr)
+
+    def beat(self, row, pair):
+        return (self.luma[row][2 * pair] | (self.cb[row][pair] << 8)
+                | (self.luma[row][2 * pair + 1] << 16) | (self.cr[row][pair] << 24))
+
+
+# a picture whose row 0 beats all carry the given bit 0, the bit that a shadow register loaded from every
+# head beat instead of from writes to OUTPUT_RANGE alone would hold when the frame opens (ECO-1)
+class ForcedPicture(Picture):
+    def __init__(self, width, height, seed, bit):
+        super().__init__(width, height, seed)
+        self.bit = bit
+
+    def beat(self, row, pair):
+        data = super().beat(row, pair)
+        return (data & ~1) | self.bit if row == 0 else data
+
+
+# Frames that alternate OUTPUT_RANGE, added to the config run after its 1.0 frames: bound values in both
+# ranges, writes with bits above bit 0 set, writes and pixel beats whose bit 0 differs from the range
+# between the OUTPUT_RANGE write and the frame (ECO-1), and an unready frame after a limited-range frame.
+# Each frame stores four rows, so that all of them and the next frame's OUTPUT_RANGE write are accepted
+# before the frame is taken, and the next frame opens before the frame's first pixel: a range taken at
+# once, at the pending copy, or from the shadow bank at the frame take shows in the frame before.
+class OutputRange:
+    def __init__(self, case):
+        self.case = case
+        self.frames = []
+        self.writes = []
+
+    def packet(self, *pairs):
+        case = self.case
+        first = len(case.dma)
+        pairs = [(model.ADDRESS[pair[0]] if isinstance(pair[0], str) else pair[0], pair[1]) for pair in pairs]
+        case.packet(*pairs)
+        self.writes.append(first + [address for address, _ in pairs].index(model.ADDRESS["OUTPUT_RANGE"]))
+
+    def add(self):
+        case = self.case
+        bound = dict(SRC_WIDTH=len(BOUND_LUMA), SRC_HEIGHT=4, OUT_WIDTH=2 * len(BOUND_LUMA), OUT_HEIGHT=4,
+                     ORIGIN_X=0, ORIGIN_Y=0, FRAC_X=0, FRAC_Y=0, STEP_X=0x8000, STEP_Y=0x8000,
+                     ENERGY_MIN=0xFFFFFF, COHERENCE_MIN=4, ALIAS_T1=512, ALIAS_T2=1024, ALIAS_T3=2048)
+        case.note("OUTPUT_RANGE 1 and 0 on samples at the clip bounds, the second write with bits 23:1 set")
+        self.packet(("OUTPUT_RANGE", 1), *[(name, bound[name]) for name in ALL_SETTINGS])
+        self.frames.append(case.frame(BoundPicture(4)))
+        self.packet(("OUTPUT_RANGE", 0xFFFFFE))
+        self.frames.append(case.frame(BoundPicture(4)))
+
+        # coherent content at 1.5x across and 2x down, whose directional overshoot passes both bounds
+        case.note("OUTPUT_RANGE 1 written as 0xAAAAAB, on coherent content")
+        values = dict(SRC_WIDTH=64, SRC_HEIGHT=4, OUT_WIDTH=80, OUT_HEIGHT=4, ORIGIN_X=7, ORIGIN_Y=0,
+                      FRAC_X=0x2345, FRAC_Y=0x1234, STEP_X=0xAAAB, STEP_Y=0x8000, ENERGY_MIN=1000, COHERENCE_MIN=2,
+                      ALIAS_T1=300, ALIAS_T2=700, ALIAS_T3=1500)
+        self.packet(("OUTPUT_RANGE", 0xAAAAAB), *[(name, values[name]) for name in ALL_SETTINGS])
+        self.frames.append(case.frame(Picture(64, 4, 320)))
+
+        # ECO-1: after the OUTPUT_RANGE write, writes and pixel beats outside a frame (without tlast, so
+        # without an error) whose bit 0 is set and clear, ending with the other value, then a frame whose
+        # row 0 carries the other value. One pixel beat has 0x0F in bits 31:24, as a write to
+        # OUTPUT_RANGE would, and the other value in bit 0.
+        for number, bit in enumerate((0, 1)):
+            other = 1 - bit
+            case.note(f"OUTPUT_RANGE {bit}, then writes, pixel beats and row 0 with bit 0 of {other}")
+            self.packet(("SRC_WIDTH", 64), ("SRC_HEIGHT", 4), ("OUT_WIDTH", 64), ("OUT_HEIGHT", 4),
+                        ("ORIGIN_Y", 0), ("OUTPUT_RANGE", bit), ("ORIGIN_X", 4 + other),
+                        ("FRAC_X", 0x3000 + other), ("FRAC_Y", 0x2000 + other), ("STEP_X", 0xC000 + other),
+                        ("STEP_Y", 0x8000 + other), ("ENERGY_MIN", 2048 + other), ("ALIAS_T1", 400 + other))
+            for data in (0x10203040 | bit, 0x0F0E0D0C | other, 0x50607080 | bit, 0xF0E0D0C0 | other):
+                case.dma.append(("B", 0, 0, data))
+            self.frames.append(case.frame(ForcedPicture(64, 4, 330 + number, other)))
+
+        # an unready frame after the last limited-range frame, whose black lines stay black; the next
+        # frame's packet and first beat wait for its start
+        case.mark("after unready")
+        self.packet(("OUTPUT_RANGE", 0), ("SRC_HEIGHT", 6), ("OUT_HEIGHT", 4), ("ORIGIN_Y", 1),
+                    ("ORIGIN_X", 9), ("FRAC_X", 0x0800), ("STEP_X", 0x9000), ("STEP_Y", 0xB000),
+                    ("ENERGY_MIN", 4096))
+        self.frames.append(case.frame(Picture(64, 6, 340)))
+        case.place("after unready", ("A", 1 << 30))
+        case.checks.append(self.ordered)
+
+    def output(self, period):
+        case = self.case
+        for number, frame in enumerate(self.frames[:-1]):
+            timeline = case.plan()
+            start = max(timeline.ready(frame) + 2 + MARGIN, case.earliest_start(period))
+            if number + 1 < len(self.frames) - 1:
+                start = max(start, case.accepted(timeline, self.writes[number + 1]) + MARGIN)
+            case.train(start, period, timeline.frames[frame].settings["OUT_HEIGHT"])
+            case.intended.append(start)
+        unready = case.earliest_start(period)
+        height = case.plan().frames[self.frames[-2]].settings["OUT_HEIGHT"]
+        case.train(unready, period, height)
+        case.intended.append(unready)
+        case.unready += height
+        case.place("after unready", ("A", unready + period))
+        case.output(self.frames[-1], period)
+
+    def ordered(self, timeline):
+        problems = []
+        for before, after, position in zip(self.frames[:-2], self.frames[1:-1], self.writes[1:-1]):
+            written = self.case.accepted(timeline, position)
+            first = min(line["strobe"] for line in timeline.lines if line["source"] == before)
+            if written is None or written > timeline.taken[before] - SAFE:
+                problems.append(f"the OUTPUT_RANGE write of frame {after} at {written} is not before frame "
+                                f"{before} is taken at {timeline.taken[before]}")
+            if timeline.opened_at.get(after, first) > first - SAFE + LATENCY:
+                problems.append(f"frame {after} opens at {timeline.opened_at.get(after)}, not before the first "
+                                f"pixel of frame {before} after {first}")
+        return problems
+
+
 # workload: 1080p line timing with 1920-pixel lines at 1x and at 2x
 def workload(case):
     period = 2400
@@ -950,9 +1094,15 @@
     case.packet(SRC_HEIGHT=1, OUT_HEIGHT=2, FRAC_Y=0x9000)
     frames.append(case.frame(Picture(2, 1, 315)))
 
+    ranged = OutputRange(case)
+    ranged.add()
+
     case.warmup(300, period)
     for frame in frames:
         case.output(frame, period)
+
+    # the range frames at a longer period for their wider lines
+    ranged.output(160)
     case.input_errors = 0
 
 
@@ -1056,7 +1206,7 @@
     case.note("out-of-range writes and unknown addresses")
     case.packet(SRC_WIDTH=1, SRC_HEIGHT=0, OUT_WIDTH=0, OUT_HEIGHT=0, STEP_X=0x1FFF, STEP_Y=0x1000,
                 COHERENCE_MIN=17)
-    case.packet((0x0F, 5), (0x12, 0), (0x7F, 0xFFFFFF), (0xFF, 1))
+    case.packet((0x20, 5), (0x12, 0), (0x7F, 0xFFFFFF), (0xFF, 1))
     case.packet(SRC_WIDTH=2049, OUT_WIDTH=1922, STEP_X=0x10001, STEP_Y=0x1FFFF, COHERENCE_MIN=31)
     case.packet(SRC_WIDTH=33 | 0x1000, SRC_HEIGHT=6 | 0x800, OUT_WIDTH=33, OUT_HEIGHT=4 | 0x800,
                 ORIGIN_X=2 | 0x800, ORIGIN_Y=1, FRAC_X=0x13000, FRAC_Y=0x6000, STEP_X=0x1000, STEP_Y=0x10000,
@@ -1178,6 +1328,31 @@
     third = case.frame(Picture(64, 6, 602))
     case.warmup(cycle + 3 + READY + 40, period)
     case.output(third, period)
+
+    # Release 1.1: a limited-range frame with extreme kernels and a reset inside its rows while line 4 is
+    # being sent, with the rest of the frame dropped and the beat behind the reset presented in the first
+    # cycle after vrst_n rises. The frame after it writes no OUTPUT_RANGE and must have the full range, and
+    # the frame after that sets the limited range again.
+    case.note("OUTPUT_RANGE 1, then a reset in mid-traffic")
+    case.kernel_packet(random_table(rng, extreme=0.2), random_table(rng, extreme=0.2))
+    values = dict(SRC_WIDTH=64, SRC_HEIGHT=12, OUT_WIDTH=64, OUT_HEIGHT=10, ORIGIN_X=6, ORIGIN_Y=1,
+                  FRAC_X=0x3333, FRAC_Y=0x1111, STEP_X=0xB000, STEP_Y=0x10000)
+    case.packet(OUTPUT_RANGE=1, **values)
+    limited = case.frame(Picture(64, 12, 610))
+    start = case.output(limited, period)
+    cycle = start + 4 * period + 40
+    timeline = case.plan()
+    row = max(row for row in range(12)
+              if case.accepted(timeline, case.positions[(limited, row, 12)]) < cycle - 3 * SAFE)
+    case.dma.insert(case.positions[(limited, row, 13)], ("R", cycle, 5))
+    case.dma.insert(case.positions[(limited, row, 13)], ("#", f"reset in row {row} and line 4"))
+    values.update(SRC_HEIGHT=6, OUT_HEIGHT=6, STEP_Y=0xE000)
+    case.packet(**values)
+    full = case.frame(Picture(64, 6, 611))
+    case.output(full, period)
+    case.packet(OUTPUT_RANGE=1)
+    again = case.frame(Picture(64, 6, 612))
+    case.output(again, period)
     case.input_errors = 0
 
 
diff -ruN a/model/oneida_scl_model.py b/model/oneida_scl_model.py
--- a/model/oneida_scl_model.py
+++ b/model/oneida_scl_model.py
@@ -23,6 +23,7 @@
     0x0C: ("ALIAS_T1", 13, 512, None, None, False),
     0x0D: ("ALIAS_T2", 13, 1024, None, None, False),
     0x0E: ("ALIAS_T3", 13, 2048, None, None, False),
+    0x0F: ("OUTPUT_RANGE", 1, 0, None, None, False),
     0x10: ("KERNEL_INDEX", 10, 0, None, None, False),
     0x11: ("KERNEL_DATA", 24, 0, None, None, False),
 }
@@ -31,6 +32,10 @@
 
 BLACK = (128 << 8) | 16
 
+# output clip of each OUTPUT_RANGE value: 0 is the full range of 1.0, 1 the limited range
+LUMA_RANGE = ((0, 255), (16, 235))
+CHROMA_RANGE = ((0, 255), (16, 240))
+
 
 def clamp(value, low, high):
     return low if value < low else high if value > high else value
@@ -170,17 +175,17 @@
     return total
 
 
-def blend(k, V, Q):
+def blend(k, V, Q, output_range=0):
     z = k * 64 * V + (16 - k) * Q
-    return clamp((z + 131072) >> 18, 0, 255)
+    return clamp((z + 131072) >> 18, *LUMA_RANGE[output_range])
 
 
-def chroma_value(C, cv, ch):
+def chroma_value(C, cv, ch, output_range=0):
     total = 0
     for q in range(4):
         column = sum(cv[i] * C[i][q] for i in range(4))
         total += ch[q] * clamp((column + 32) >> 6, 0, 4095)
-    return clamp((total + 8192) >> 14, 0, 255)
+    return clamp((total + 8192) >> 14, *CHROMA_RANGE[output_range])
 
 
 def linear_table():
@@ -389,6 +394,7 @@
     energy_min = settings["ENERGY_MIN"]
     coherence_min = settings["COHERENCE_MIN"]
     thresholds = (settings["ALIAS_T1"], settings["ALIAS_T2"], settings["ALIAS_T3"])
+    output_range = settings["OUTPUT_RANGE"]
     origin_x = settings["ORIGIN_X"] * 65536 + settings["FRAC_X"]
     origin_y = settings["ORIGIN_Y"] * 65536 + settings["FRAC_Y"]
 
@@ -417,7 +423,7 @@
             k, d, bw = tensor(P, energy_min, coherence_min, *thresholds, directions)
             V = directional(window, d, px, py, directions)
             Q = polyphase(P, kv[bw], frame.luma[bw * 64 + px])
-            luma_out = blend(k, V, Q)
+            luma_out = blend(k, V, Q, output_range)
 
             if x % 2 == 0:
                 mc = position_x >> 17
@@ -426,7 +432,7 @@
                 ch = frame.chroma[bw * 64 + pc]
                 cb = [[row[1][q] for q in pair_columns] for row in rows]
                 cr = [[row[2][q] for q in pair_columns] for row in rows]
-                pair = (chroma_value(cb, cv[bw], ch), chroma_value(cr, cv[bw], ch))
+                pair = (chroma_value(cb, cv[bw], ch, output_range), chroma_value(cr, cv[bw], ch, output_range))
             line.append((pair[x % 2] << 8) | luma_out)
         image.append(line)
     return image
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -87,7 +87,7 @@
 
 # clamped writes, unknown addresses and kernel writes
 items = packet(SRC_WIDTH=0x7FF, OUT_WIDTH=1921, STEP_X=0x1000, COHERENCE_MIN=17, ORIGIN_X=0x800)
-items += [("B", 3, 0, (0x0F << 24)), ("B", 2, 0, (0x10 << 24) | 0x3FE),
+items += [("B", 3, 0, (0x13 << 24)), ("B", 2, 0, (0x10 << 24) | 0x3FE),
           ("B", 2, 0, (0x11 << 24) | 0x00A005), ("B", 2, 1, (0x11 << 24) | 0xFFF7D0)]
 items += [("B", 3, 1, (0x11 << 24) | 0x001002)]
 stream = model.run_stream(items + frame([[1, 2]], [[3]], [[4]]))
@@ -98,6 +98,38 @@
 check(stream.frames[0].luma[0] == (0, 1024, 0, 0), "half-0 write changed the table")
 check(stream.input_errors == 6, f"{stream.input_errors} err_input pulses for 6 causes")
 
+# OUTPUT_RANGE: bit 0 only, no error, taken at the frame's first beat, clip after the rounding
+check(model.blend(0, 0, 253951) == 15 and model.blend(0, 0, 253952) == 16, "full-range luma at 15.5")
+check(model.blend(0, 0, 253951, 1) == 16 and model.blend(0, 0, 3858431, 1) == 235
+      and model.blend(0, 0, 3858432, 1) == 235 and model.blend(0, 0, 3858432) == 236, "limited-range luma bounds")
+C = [[0] * 4, [0, 15, 16, 0], [0] * 4, [0] * 4]
+kv, kh = (0, 1024, 0, 0), (0, 512, 512, 0)
+check(model.chroma_value(C, kv, kh) == 16 and model.chroma_value(C, kv, kh, 1) == 16, "chroma at 15.5")
+C[1][1:3] = [14, 16]
+check(model.chroma_value(C, kv, kh) == 15 and model.chroma_value(C, kv, kh, 1) == 16, "chroma at 15")
+C[1][1:3] = [240, 241]
+check(model.chroma_value(C, kv, kh) == 241 and model.chroma_value(C, kv, kh, 1) == 240, "chroma at 240.5")
+C[1][1:3] = [239, 241]
+check(model.chroma_value(C, kv, kh, 1) == 240, "chroma at 240")
+width, height = 8, 2
+luma = [[0, 15, 16, 17, 234, 235, 236, 255], [255, 236, 235, 234, 17, 16, 15, 0]]
+cb = [[0, 16, 240, 255], [15, 17, 239, 241]]
+cr = [[241, 240, 17, 1], [236, 235, 16, 250]]
+geometry = dict(SRC_WIDTH=width, SRC_HEIGHT=height, OUT_WIDTH=width, OUT_HEIGHT=height)
+items = packet(OUTPUT_RANGE=0xFFFFFF, **geometry) + frame(luma, cb, cr)
+items += packet(OUTPUT_RANGE=0xFFFFFE) + frame(luma, cb, cr)
+items += packet(OUTPUT_RANGE=0x000003) + frame(luma, cb, cr) + packet(OUTPUT_RANGE=0)
+stream = model.run_stream(items)
+limited = [[(model.clamp(cb[r][c // 2] if c % 2 == 0 else cr[r][c // 2], 16, 240) << 8) | model.clamp(luma[r][c], 16, 235)
+            for c in range(width)] for r in range(height)]
+full = [[((cb[r][c // 2] if c % 2 == 0 else cr[r][c // 2]) << 8) | luma[r][c] for c in range(width)]
+        for r in range(height)]
+check([frame.settings["OUTPUT_RANGE"] for frame in stream.frames] == [1, 0, 1], "OUTPUT_RANGE takes bit 0 only")
+check(stream.frames[0].image() == limited, "limited-range identity at 1x")
+check(stream.frames[1].image() == full, "full-range identity at 1x")
+check(stream.frames[2].image() == limited, "OUTPUT_RANGE taken at the frame's first beat")
+check(stream.input_errors == 0, f"{stream.input_errors} err_input pulses for OUTPUT_RANGE writes")
+
 # early closure, discard and reset
 luma, cb, cr = picture(8, 6, 2)
 items = packet(SRC_WIDTH=8, SRC_HEIGHT=6, OUT_WIDTH=8, OUT_HEIGHT=6)
