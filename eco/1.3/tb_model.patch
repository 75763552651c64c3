diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -24,7 +24,8 @@
 SAFE = 16
 
 GAP_LIMIT = (1 << 20) - 1
-RESET_OUTPUT = (1920, 1080)
+# OUT_WIDTH, OUT_HEIGHT and OUTPUT_RANGE of the output bank after reset
+RESET_OUTPUT = (1920, 1080, 0)
 
 
 # test pictures
@@ -402,17 +403,18 @@
                         if source is not None:
                             pending = None
                             self.taken[source] = t
-                            previous = (frames[source].settings["OUT_WIDTH"], frames[source].settings["OUT_HEIGHT"])
+                            settings = frames[source].settings
+                            previous = (settings["OUT_WIDTH"], settings["OUT_HEIGHT"], settings["OUTPUT_RANGE"])
                             if waiting is not None:
                                 open_at = t + OPEN_DELAY
                         if source is None:
                             self.unready_starts.append(t)
-                        output = {"source": source, "width": previous[0], "height": previous[1], "y": 0,
-                                  "ended": False, "number": output_number}
+                        output = {"source": source, "width": previous[0], "height": previous[1],
+                                  "range": previous[2], "y": 0, "ended": False, "number": output_number}
                     if output is not None and not output["ended"] and output["y"] < output["height"]:
                         width = output["width"]
                         self.lines.append({"strobe": t, "source": output["source"], "y": output["y"],
-                                           "width": width, "output": output["number"]})
+                                           "width": width, "output": output["number"], "range": output["range"]})
                         output["y"] += 1
                         flight = {"strobe": t, "width": width, "end": t + LATENCY + width - 1,
                                   "source": output["source"], "output": output}
@@ -982,6 +984,82 @@
         return problems
 
 
+# Release 1.3, black lines at the range of the output bank. A limited-range frame has line 3 late, so that
+# its black pixels are still leaving when the next frame's OUTPUT_RANGE 0 write and first beat are accepted,
+# and that full-range frame is black from line 0. Then, in each direction, a frame at the other range opens
+# in the pending bank and is dropped with no stored row before an unready frame, which must keep the range
+# of the frame before it.
+class BlackRange:
+    def __init__(self, case):
+        self.case = case
+        self.dropped = []
+        self.kept = []
+
+    def add(self):
+        case = self.case
+        values = dict(SRC_WIDTH=64, SRC_HEIGHT=7, OUT_WIDTH=64, OUT_HEIGHT=4, ORIGIN_X=3, ORIGIN_Y=1,
+                      FRAC_X=0x2000, FRAC_Y=0x3000, STEP_X=0x9000, STEP_Y=0x10000, ENERGY_MIN=2048)
+        case.note("OUTPUT_RANGE 1 with line 3 late, then OUTPUT_RANGE 0 with line 0 late")
+        case.packet(OUTPUT_RANGE=1, **values)
+        self.limited = case.frame(Picture(64, 7, 360), before={(6, 31): [("MARK", "limited late")]})
+        case.packet(OUTPUT_RANGE=0)
+        self.full = case.frame(Picture(64, 7, 361), before={(3, 31): [("MARK", "full late")]})
+
+        # ORIGIN_Y 4 stores from row 3, so the following packet drops the frame after row 0
+        for number, bit in enumerate((1, 0)):
+            case.note(f"OUTPUT_RANGE {bit} on a frame dropped with no stored row, then an unready frame")
+            case.packet(OUTPUT_RANGE=bit, ORIGIN_Y=4)
+            self.dropped.append(case.frame(Picture(64, 7, 362 + 2 * number), cut=(1, 0)))
+            case.packet(ORIGIN_Y=1, FRAC_X=0x5000 * number)
+            case.mark(("after drop", number))
+            self.kept.append(case.frame(Picture(64, 7, 363 + 2 * number)))
+        case.checks.append(self.ordered)
+
+    def output(self, period):
+        case = self.case
+        start = case.output(self.limited, period)
+        case.place("limited late", ("A", start + 3 * period + 20))
+        case.black.add((self.limited, 3))
+
+        start = max(case.earliest_start(period), case.plan().ready(self.full) + 2 + MARGIN)
+        case.train(start, period, 4)
+        case.intended.append(start)
+        case.place("full late", ("A", start + 30))
+        case.black.add((self.full, 0))
+
+        for number, (dropped, kept) in enumerate(zip(self.dropped, self.kept)):
+            timeline = case.plan()
+            unready = max(case.earliest_start(period), timeline.closed_at[dropped] + MARGIN)
+            case.train(unready, period, 4)
+            case.intended.append(unready)
+            case.unready += 4
+            case.place(("after drop", number), ("A", unready + period))
+            case.output(kept, period)
+
+    def ordered(self, timeline):
+        problems = []
+        frames = timeline.frames
+        last = max(line["strobe"] for line in timeline.lines if line["source"] == self.limited)
+        width = frames[self.limited].settings["OUT_WIDTH"]
+        if timeline.opened_at[self.full] > last + LATENCY + width - SAFE:
+            problems.append(f"frame {self.full} opens at {timeline.opened_at[self.full]}, after the black line "
+                            f"of frame {self.limited} at {last}")
+        for before, dropped in zip((self.full, self.kept[0]), self.dropped):
+            opened = timeline.opened_at.get(dropped)
+            unready = [line for line in timeline.lines
+                       if opened is not None and line["source"] is None and line["strobe"] > opened]
+            if not unready or not frames[dropped].discarded:
+                problems.append(f"frame {dropped} is not dropped from the pending bank before an unready frame")
+                continue
+            start = unready[0]["strobe"]
+            if timeline.closed_at[dropped] > start - SAFE or dropped in timeline.taken:
+                problems.append(f"frame {dropped} closes at {timeline.closed_at[dropped]}, not before {start}")
+            kept = frames[before].settings["OUTPUT_RANGE"]
+            if kept == frames[dropped].settings["OUTPUT_RANGE"] or unready[0]["range"] != kept:
+                problems.append(f"the unready frame at {start} does not keep range {kept} of frame {before}")
+        return problems
+
+
 # workload: 1080p line timing with 1920-pixel lines at 1x and at 2x
 def workload(case):
     period = 2400
@@ -1096,6 +1174,8 @@
 
     ranged = OutputRange(case)
     ranged.add()
+    black = BlackRange(case)
+    black.add()
 
     case.warmup(300, period)
     for frame in frames:
@@ -1103,7 +1183,10 @@
 
     # the range frames at a longer period for their wider lines
     ranged.output(160)
-    case.input_errors = 0
+    black.output(160)
+
+    # the two frames dropped with no stored row
+    case.input_errors = 2
 
 
 # kernels: index auto-increment and wrap, half entries, and full reloads inside frames after rows 0
@@ -1353,6 +1436,27 @@
     case.packet(OUTPUT_RANGE=1)
     again = case.frame(Picture(64, 6, 612))
     case.output(again, period)
+
+    # Release 1.3: line 2 late at each range, so that it is sent black at Y 0 and then at Y 16
+    values.update(SRC_HEIGHT=6, OUT_HEIGHT=4, FRAC_Y=0x6000, STEP_Y=0x10000)
+    for bit in (0, 1):
+        case.note(f"OUTPUT_RANGE {bit}, line 2 late")
+        case.packet(OUTPUT_RANGE=bit, **values)
+        late = case.frame(Picture(64, 6, 613 + bit), before={(5, 31): [("MARK", ("late", bit))]})
+        start = case.output(late, period)
+        case.place(("late", bit), ("A", start + 2 * period + 20))
+        case.black.add((late, 2))
+
+    # a reset after the limited-range frame, then an unready frame of 1920-pixel lines at the reset range
+    case.note("reset after OUTPUT_RANGE 1, then an unready frame")
+    cycle = case.line_end(start, period, 4, 64) + MARGIN
+    case.reset(cycle, 4)
+    wide = 2048
+    case.warmup(cycle + 4 + READY + 40, wide)
+    unready = case.earliest_start(wide)
+    case.train(unready, wide, 2)
+    case.intended.append(unready)
+    case.unready += 2
     case.input_errors = 0
 
 
@@ -1639,8 +1743,9 @@
               f"{figures['err_input']:9d}")
         if arguments.lines:
             for line in case.timeline.lines:
+                black = "" if line["status"] == "image" else f" black {model.BLACK[line['range']]:04x}"
                 print(f"    {line['strobe']:7d} frame {line['source']} line {line['y']} {line['status']} "
-                      f"margin {line['margin']}")
+                      f"margin {line['margin']}{black}")
     print(f"{'total':10s} {total:7d}")
 
 
diff -ruN a/model/oneida_scl_model.py b/model/oneida_scl_model.py
--- a/model/oneida_scl_model.py
+++ b/model/oneida_scl_model.py
@@ -30,7 +30,8 @@
 
 ADDRESS = {entry[0]: address for address, entry in REGISTERS.items()}
 
-BLACK = (128 << 8) | 16
+# black pixel of each OUTPUT_RANGE value from release 1.3, where 1.0 to 1.2 send Y 16 at both
+BLACK = ((128 << 8) | 0, (128 << 8) | 16)
 
 # output clip of each OUTPUT_RANGE value: 0 is the full range of 1.0, 1 the limited range
 LUMA_RANGE = ((0, 255), (16, 235))
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -130,6 +130,11 @@
 check(stream.frames[2].image() == limited, "OUTPUT_RANGE taken at the frame's first beat")
 check(stream.input_errors == 0, f"{stream.input_errors} err_input pulses for OUTPUT_RANGE writes")
 
+# black pixels of release 1.3, Y at the low bound of each range and Cb and Cr 128
+check(model.BLACK == (0x8000, 0x8010), f"black pixels {[f'{pixel:04x}' for pixel in model.BLACK]}")
+check(all((pixel & 255) == model.LUMA_RANGE[value][0] for value, pixel in enumerate(model.BLACK)),
+      "black luma off the low bound")
+
 # early closure, discard and reset
 luma, cb, cr = picture(8, 6, 2)
 items = packet(SRC_WIDTH=8, SRC_HEIGHT=6, OUT_WIDTH=8, OUT_HEIGHT=6)
