diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -191,7 +191,7 @@
 # from the interface rules, so an outcome that depends on it must clear the estimate by SAFE cycles
 class Timeline:
     def __init__(self, items, strobes):
-        self.items = [item for item in items if item[0] in "BIAVR"]
+        self.items = [item for item in items if item[0] in "BIAVRQ"]
         self.trace = []
         self.stream = model.run_stream(self.items, model.DIRECTIONS, self.trace)
         self.frames = self.stream.frames
@@ -223,6 +223,8 @@
         self.ambiguous = []
         self.lost_starts = []
         self.resets = []
+        self.traffic_resets = []
+        self.lost_beats = []
         self.kernel_windows = []
         self.watchdog = []
         self.lost = set()
@@ -239,6 +241,10 @@
         first_free = None
         slack = 0
         reset_start, reset_end = -6, 0
+        resume = 0
+        traffic_length = None
+        traffic_reset = False
+        ready_before = False
         next_show = 0
 
         # block estimate
@@ -270,6 +276,7 @@
         stored_done = set()
         boundary_drops = set()
         held_estimated = False
+        hold = True
 
         def free(frame, rows=None):
             for key in [key for key in used if key[0] == frame and (rows is None or key[1] in rows)]:
@@ -299,7 +306,7 @@
             if taken:
                 shown = None
                 taken = False
-            if shown is None and t >= reset_end:
+            if shown is None and t >= resume:
                 while position < len(items):
                     item = items[position]
                     kind = item[0]
@@ -321,6 +328,12 @@
                             rolled = False
                             first_free = None
                             position += 1
+                            if traffic_length is not None:
+                                reset_start, reset_end = t, t + traffic_length
+                                traffic_length = None
+                                traffic_reset = True
+                                ready_before = not hold
+                                self.traffic_resets.append((t, reset_end))
                         break
                     if kind == "I":
                         idle += item[1]
@@ -333,9 +346,13 @@
                         reset_start = max(item[1], t)
                         reset_end = reset_start + item[2]
                         not_before = reset_end
+                        resume = reset_end
+                        traffic_reset = False
                         self.resets.append((item[1], t, reset_start, reset_end))
                         position += 1
                         break
+                    elif kind == "Q":
+                        traffic_length = item[1]
                     position += 1
                 if shown is None and idle > 0:
                     idle -= 1
@@ -419,8 +436,10 @@
                         flight = {"strobe": t, "width": width, "end": t + LATENCY + width - 1,
                                   "source": output["source"], "output": output}
 
-            # kernel writes and frame opening
-            in_progress = output is not None and not output["ended"]
+            # kernel writes and frame opening. A held write waits for the pending bank, a ready output frame
+            # and a line in the filters, but not for an unready frame between its lines.
+            in_progress = (output is not None and not output["ended"] and output["source"] is not None) \
+                or flight is not None
             if kernel_hold and kernel_free_at is None and pending is None and not in_progress:
                 kernel_free_at = t + KERNEL_DELAY
             if kernel_hold and kernel_free_at is not None and t >= kernel_free_at:
@@ -443,6 +462,15 @@
             if estimated:
                 last_low = t
                 held_estimated = shown is not None
+
+            # a reset in mid-traffic takes hold at the second edge, so a ready block still takes the beats
+            # of the first two edges, which the reset loses
+            if traffic_reset and reset_start <= t < reset_start + 2 and shown is not None and ready_before:
+                self.lost_beats.append((shown, t, info["kind"]))
+                self.accepted[shown] = t
+                taken = True
+                next_accept += 1
+                last_accept = t
             if shown is not None and not hold and not in_reset:
                 beat = shown
                 taken = True
@@ -591,6 +619,7 @@
         self.intended = []
         self.input_errors = None
         self.checks = []
+        self.cut = set()
 
     # dma queue
 
@@ -689,7 +718,7 @@
         return Timeline(self.items(), self.high_cycles())
 
     def items(self):
-        return [item for item in self.dma if item[0] in "BIAVR"]
+        return [item for item in self.dma if item[0] in "BIAVRQ"]
 
     def output(self, frame, period, lines=None, margin=MARGIN, phase=None):
         timeline = self.plan()
@@ -713,7 +742,7 @@
     # checks and files
 
     def finish(self, tail=200):
-        left = [item for item in self.dma if item[0] not in "#BIAVR"]
+        left = [item for item in self.dma if item[0] not in "#BIAVRQ"]
         if left:
             raise RuntimeError(f"{self.name}: placeholders left in the queue: {left[:3]}")
         timeline = self.plan()
@@ -725,6 +754,9 @@
         for requested, reached, start, end in timeline.resets:
             if reached > requested - SAFE:
                 problems.append(f"reset at {requested} is reached at {reached}")
+        for beat, cycle, kind in timeline.lost_beats:
+            if kind != "drop":
+                problems.append(f"the {kind} beat lost to the reset at {cycle} is not dropped by the model")
         if timeline.starts != sorted(self.intended):
             problems.append(f"frame starts {timeline.starts}, intended {sorted(self.intended)}")
         if timeline.ambiguous:
@@ -771,7 +803,7 @@
             problems.append(f"{unready} unready lines, {self.unready} intended")
         for frame in timeline.taken:
             height = frames[frame].settings["OUT_HEIGHT"]
-            if sent.get(frame, 0) != height and frame not in timeline.lost:
+            if sent.get(frame, 0) != height and frame not in timeline.lost and frame not in self.cut:
                 problems.append(f"frame {frame} sends {sent.get(frame, 0)} of {height} lines")
 
         for first, last in timeline.kernel_windows:
@@ -1273,6 +1305,67 @@
         case.place(("reloaded", number + 1),
                    ("A", unready + 2 * sweep_period + LATENCY + sweep_width + len(reload[number]) + MARGIN))
     case.output(sweep[-1], sweep_period)
+
+    # Release 1.3: a reset, then five strobes a frame at a 2,000-cycle period, so that the first frame
+    # start begins an unready frame of the reset's 1920 by 1080. The settings, both kernel tables and a
+    # frame follow, whose writes wait only for its lines, and the next frame start must show that frame.
+    reset_period = 2000
+    blanking = 4000
+    case.note("reset, then five strobes a frame and a kernel packet")
+    cycle = max(case.plan().dma_end, max(case.strobes) + LATENCY + sweep_width) + MARGIN
+    case.reset(cycle, 5)
+    first_strobe = cycle + 5 + 100
+    case.train(first_strobe, reset_period, 5)
+    unready = first_strobe + 4 * reset_period + blanking
+    reset_starts = [unready + number * (4 * reset_period + blanking) for number in range(3)]
+    for start in reset_starts:
+        case.train(start, reset_period, 5)
+        case.intended.append(start)
+    case.unready += 10
+
+    case.at(unready + 50)
+    case.packet(SRC_WIDTH=48, SRC_HEIGHT=8, OUT_WIDTH=64, OUT_HEIGHT=5, ORIGIN_X=3, ORIGIN_Y=1, FRAC_X=0x4000,
+                FRAC_Y=0x2000, STEP_X=0xA000, STEP_Y=0xE000)
+    case.kernel_packet(random_table(rng), random_table(rng))
+    after_reset = case.frame(Picture(48, 8, 710))
+
+    # Release 1.3: the timing generator changes from 8 to 5 strobes a frame under an OUT_HEIGHT of 8, so
+    # the frame start after the fifth line cuts the frame and starts an unready frame that keeps 8 lines.
+    # A packet with 5-line settings and a full luma reload follows, whose writes wait only for the lines
+    # of that frame, and the next frame start must show the frame behind it.
+    mode_period = 93
+    blanking = 2000
+    # the first beat waits for the last frame start above, which would otherwise take the first frame
+    case.note("8 strobes a frame, then 5, and a luma reload behind the cut frame")
+    case.at(reset_starts[2] + MARGIN)
+    case.packet(SRC_WIDTH=16, SRC_HEIGHT=11, OUT_WIDTH=16, OUT_HEIGHT=8, ORIGIN_X=0, ORIGIN_Y=1, FRAC_X=0x1800,
+                FRAC_Y=0x2C00, STEP_X=0x10000, STEP_Y=0x10000)
+    eight = case.frame(Picture(16, 11, 700))
+    cut = case.frame(Picture(16, 11, 701))
+    table = random_table(rng)
+    luma = [(data, kernel_data(table[half >> 1][2 * (half & 1):2 * (half & 1) + 2]) & 0xFFFFFF)
+            for half in range(512)]
+    case.packet((model.ADDRESS["SRC_HEIGHT"], 8), (model.ADDRESS["OUT_HEIGHT"], 5), (index, 0), *luma)
+    reloaded = case.frame(Picture(16, 8, 702))
+
+    start = case.output(eight, mode_period)
+    start += 7 * mode_period + blanking
+    mode_starts = []
+    for number in range(4):
+        case.train(start, mode_period, 5)
+        case.intended.append(start)
+        mode_starts.append(start)
+        start += 4 * mode_period + blanking
+    case.cut.add(cut)
+    case.unready += 10
+
+    def shown(timeline):
+        problems = []
+        for frame, start in ((reloaded, mode_starts[2]), (after_reset, reset_starts[1])):
+            if timeline.taken.get(frame) != start:
+                problems.append(f"frame {frame} is taken at {timeline.taken.get(frame)}, not at {start}")
+        return problems
+    case.checks.append(shown)
     case.input_errors = 0
 
 
@@ -1457,6 +1550,43 @@
     case.train(unready, wide, 2)
     case.intended.append(unready)
     case.unready += 2
+
+    # Release 1.3: vrst_n falls in line 4 while the DMA streams rows that the crop drops at full rate.
+    # The DMA goes on through the reset, the beats of its first two edges are lost, and the rest of the
+    # frame is dropped after release before a new packet and frame. No kernel packet comes first, since
+    # a block that held its writes for the unready frame above would then never reach the reset.
+    values = dict(SRC_WIDTH=64, SRC_HEIGHT=40, OUT_WIDTH=64, OUT_HEIGHT=10, ORIGIN_X=5, ORIGIN_Y=1,
+                  FRAC_X=0x2000, FRAC_Y=0x0800, STEP_X=0xC000, STEP_Y=0x2000)
+    case.note("reset in mid-traffic")
+    case.at(case.earliest_start(period))
+    case.packet(**values)
+    streamed = case.frame(Picture(64, 40, 800))
+    start = case.output(streamed, period)
+
+    # The DMA pauses so that its beats from there on are exact, sends eight of them, and the reset falls
+    # with the ninth, 40 cycles into line 4.
+    cycle = start + 4 * period + 40
+    timeline = case.plan()
+    position = min(case.positions[(streamed, row, pair)] for row in range(40) for pair in range(32)
+                   if case.accepted(timeline, case.positions[(streamed, row, pair)]) >= cycle - 8 - 2 * SAFE)
+    case.dma.insert(position, ("A", cycle - 8))
+    case.dma.insert(position + 9, ("Q", 5))
+    case.dma.insert(position + 9, ("#", f"reset at {cycle}, in line 4"))
+    timeline = case.plan()
+    beat = sum(1 for item in case.dma[:position + 9] if item[0] == "B")
+    if timeline.accepted[beat] != cycle or not timeline.exact[beat - 1]:
+        raise RuntimeError(f"{case.name}: no exact beat at {cycle}")
+
+    def traffic(timeline):
+        if [reset for reset, end in timeline.traffic_resets] != [cycle] or len(timeline.lost_beats) != 2:
+            return [f"resets {timeline.traffic_resets} lose {len(timeline.lost_beats)} beats"]
+        return []
+    case.checks.append(traffic)
+
+    values.update(SRC_HEIGHT=8, OUT_HEIGHT=6, STEP_Y=0xA000, ORIGIN_X=9)
+    case.packet(**values)
+    after = case.frame(Picture(64, 8, 801))
+    case.output(after, period)
     case.input_errors = 0
 
 
diff -ruN a/model/oneida_scl_model.py b/model/oneida_scl_model.py
--- a/model/oneida_scl_model.py
+++ b/model/oneida_scl_model.py
@@ -371,7 +371,7 @@
                 info = self.beat(item[1], item[2], item[3])
                 if trace is not None:
                     trace.append(info)
-            elif item[0] == "R":
+            elif item[0] in "RQ":
                 self.run_reset()
         return self
 
@@ -450,7 +450,7 @@
                 continue
             if fields[0] == "B":
                 items.append(("B", int(fields[1], 16), int(fields[2], 16), int(fields[3], 16)))
-            elif fields[0] in "IAVSHTRE":
+            elif fields[0] in "IAVSHTREQ":
                 items.append((fields[0],) + tuple(int(field) for field in fields[1:]))
             else:
                 raise ValueError(f"{path}: unknown line: {text.strip()}")
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -148,6 +148,12 @@
 check(third.closed == "end" and third.settings["OUT_WIDTH"] == 1920, "frame after reset")
 check(stream.input_errors == 1, f"{stream.input_errors} err_input pulses for 1 cause")
 
+# a reset in mid-traffic splits the stream where a reset between beats does
+traffic = model.run_stream([("Q", 5) if item[0] == "R" else item for item in items])
+check([(frame.closed, frame.discarded) for frame in traffic.frames]
+      == [(frame.closed, frame.discarded) for frame in stream.frames]
+      and traffic.input_errors == stream.input_errors, "reset in mid-traffic")
+
 for message in failures:
     print("FAIL", message)
 print(f"{len(failures)} failures")
