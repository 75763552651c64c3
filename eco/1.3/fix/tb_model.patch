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
@@ -239,10 +241,14 @@
         first_free = None
         slack = 0
         reset_start, reset_end = -6, 0
+        resume = 0
+        traffic_length = None
+        traffic_reset = False
+        ready_before = False
         next_show = 0
 
         # block estimate
-        release = 2
+        release = 3
         ready_at = READY
         last_low = READY - 1
         used = set()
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
@@ -361,7 +378,7 @@
                 previous = RESET_OUTPUT
                 seen = 0
                 pad_until = -1
-                release = reset_end + 2
+                release = reset_end + 3
                 ready_at = reset_end + READY
 
             # end of a line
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
+            # a reset in mid-traffic takes hold at the third edge, so a ready block still takes the beats
+            # of the first three edges, which the reset loses
+            if traffic_reset and reset_start <= t < reset_start + 3 and shown is not None and ready_before:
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
 
 
@@ -1457,9 +1550,79 @@
     case.train(unready, wide, 2)
     case.intended.append(unready)
     case.unready += 2
+
+    # Release 1.3: vrst_n falls in line 4 while the DMA streams rows that the crop drops at full rate.
+    # The DMA goes on through the reset, the beats of its first three edges are lost, and the rest of the
+    # frame is dropped after release before a new packet and frame. No kernel packet comes first, since
+    # a block that held its writes for the unready frame above would then never reach the reset.
+    values = dict(SRC_WIDTH=64, SRC_HEIGHT=40, OUT_WIDTH=64, OUT_HEIGHT=10, ORIGIN_X=5, ORIGIN_Y=1,
+                  FRAC_X=0x2000, FRAC_Y=0x0800, STEP_X=0xC000, STEP_Y=0x2000)
+    case.note("reset in mid-traffic")
+    case.at(case.earliest_start(period))
+    case.packet(**values)
+    streamed = case.frame(Picture(64, 40, 800))
+    start = case.output(streamed, period)
+    resets = [reset_in_traffic(case, streamed, start + 4 * period + 40, 5, "line 4")]
+
+    values.update(SRC_HEIGHT=8, OUT_HEIGHT=6, STEP_Y=0xA000, ORIGIN_X=9)
+    case.packet(**values)
+    after = case.frame(Picture(64, 8, 801))
+    case.output(after, period)
+
+    # Release 1.3: a reset of two cycles, the least the interface allows, 40 cycles into line 3 of a
+    # limited-range frame with extreme kernels, again with the DMA streaming dropped rows, and a strobe
+    # at its first edge. The frame after it writes neither OUTPUT_RANGE nor a kernel table, so it shows
+    # the full range and the loader's kernels only if the short reset cleared the whole block.
+    case.note("OUTPUT_RANGE 1 and extreme kernels, then a reset of two cycles in mid-traffic")
+    case.kernel_packet(random_table(rng, extreme=0.2), random_table(rng, extreme=0.2))
+    values = dict(SRC_WIDTH=64, SRC_HEIGHT=40, OUT_WIDTH=64, OUT_HEIGHT=10, ORIGIN_X=3, ORIGIN_Y=1,
+                  FRAC_X=0x1000, FRAC_Y=0x1800, STEP_X=0xB000, STEP_Y=0x2000)
+    case.packet(OUTPUT_RANGE=1, **values)
+    limited = case.frame(Picture(64, 40, 810))
+    start = case.output(limited, period)
+    cycle = start + 3 * period + 40
+    resets.append(reset_in_traffic(case, limited, cycle, 2, "line 3"))
+    case.strobe(cycle)
+
+    values.update(SRC_HEIGHT=8, OUT_HEIGHT=6, STEP_Y=0xA000, ORIGIN_X=7)
+    case.packet(**values)
+    recovered = case.frame(Picture(64, 8, 811))
+    case.output(recovered, period)
+
+    # each reset in mid-traffic falls on its beat and loses those of its first three edges
+    def traffic(timeline):
+        problems = []
+        if timeline.traffic_resets != [(cycle, cycle + length) for cycle, length in resets]:
+            problems.append(f"resets {timeline.traffic_resets}, intended {resets}")
+        for cycle, length in resets:
+            lost = [lost_cycle for beat, lost_cycle, kind in timeline.lost_beats if cycle <= lost_cycle < cycle + 3]
+            if lost != [cycle, cycle + 1, cycle + 2]:
+                problems.append(f"the reset at {cycle} loses the beats at {lost}")
+        if len(timeline.lost_beats) != 3 * len(resets):
+            problems.append(f"{len(timeline.lost_beats)} beats lost to {len(resets)} resets")
+        return problems
+    case.checks.append(traffic)
     case.input_errors = 0
 
 
+# The DMA sends eight beats of a frame from ten cycles before the reset, and vrst_n falls with the ninth,
+# which waits for its cycle. A row end among the eight can drop s_axis_tready for a cycle that the plan
+# does not know, so the ninth beat must not follow them at once.
+def reset_in_traffic(case, frame, cycle, length, where):
+    timeline = case.plan()
+    position = min(index for (number, row, pair), index in case.positions.items()
+                   if number == frame and case.accepted(timeline, index) >= cycle - 10 - 2 * SAFE)
+    case.dma.insert(position, ("A", cycle - 10))
+    case.dma.insert(position + 9, ("Q", length))
+    case.dma.insert(position + 9, ("A", cycle))
+    case.dma.insert(position + 9, ("#", f"reset of {length} cycles at {cycle}, in {where}"))
+    timeline = case.plan()
+    beat = sum(1 for item in case.dma[:position + 9] if item[0] == "B")
+    if timeline.accepted[beat - 1] > cycle - 3 or timeline.accepted[beat] != cycle:
+        raise RuntimeError(f"{case.name}: no beat at {cycle}")
+    return cycle, length
+
+
 # stalls: random DMA stalls and idle gaps across frames
 def stalls(case):
     period = 144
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
