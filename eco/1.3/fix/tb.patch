diff -ruN a/tb/oneida_scl_tb.sv b/tb/oneida_scl_tb.sv
--- a/tb/oneida_scl_tb.sv
+++ b/tb/oneida_scl_tb.sv
@@ -19,6 +19,7 @@
   localparam byte KIND_IDLE = "I";
   localparam byte KIND_AT = "A";
   localparam byte KIND_RESET = "R";
+  localparam byte KIND_TRAFFIC_RESET = "Q";
   localparam byte KIND_STALLS = "V";
 
   localparam int LINE_IMAGE = 0;
@@ -205,6 +206,14 @@
         item.first = first;
         item.second = second;
         dma_queue.push_back(item);
+      end else if (word == "Q") begin
+        count = $sscanf(text, "%s %d", word, first);
+        if (count != 2 || first < 2) begin
+          abandon($sformatf("%s:%0d: bad Q line", path, number));
+        end
+        item.kind = KIND_TRAFFIC_RESET;
+        item.first = first;
+        dma_queue.push_back(item);
       end else if (word == "S") begin
         count = $sscanf(text, "%s %d", word, first);
         if (count != 2 || first < 0) begin
@@ -398,6 +407,8 @@
   logic [31:0] random_state = 32'd1;
   int          reset_start = -RESET_LEAD;
   int          reset_end = 0;
+  int          dma_resume = 0;
+  int          traffic_reset_length = 0;
   logic [31:0] noise_state = 32'h2545F491;
 
   function automatic bit roll_stall();
@@ -415,7 +426,7 @@
       beat_taken = 1'b0;
     end
 
-    if (!beat_shown && cycle >= reset_end) begin
+    if (!beat_shown && cycle >= dma_resume) begin
       while (dma_index < dma_queue.size()) begin
         item = dma_queue[dma_index];
         if (item.kind == KIND_IDLE) begin
@@ -429,8 +440,11 @@
           reset_start = item.first > cycle ? item.first : cycle;
           reset_end = reset_start + item.second;
           not_before = reset_end;
+          dma_resume = reset_end;
           dma_index++;
           break;
+        end else if (item.kind == KIND_TRAFFIC_RESET) begin
+          traffic_reset_length = item.first;
         end else begin
           if (!stall_rolled) begin
             stall_rolled = 1'b1;
@@ -443,6 +457,13 @@
             shown = item;
             stall_rolled = 1'b0;
             dma_index++;
+
+            // a reset in mid-traffic falls in the cycle in which this beat is first presented
+            if (traffic_reset_length > 0) begin
+              reset_start = cycle;
+              reset_end = cycle + traffic_reset_length;
+              traffic_reset_length = 0;
+            end
           end
           break;
         end
@@ -1245,8 +1266,11 @@
   endtask
 
   // one cycle, seen at the pins
-  int  release_cycle = 2;
+  int  release_cycle = 3;
+  int  reset_fall = -RESET_LEAD;
+  int  loader_end = 3 + LOADER_CYCLES;
   int  reset_low_cycles = 0;
+  int  beats_lost = 0;
   bit  ready_previous = 1'b0;
 
   task automatic check_reset_outputs();
@@ -1259,6 +1283,7 @@
   task automatic score();
     bit    accepted;
     bit    strobe;
+    bit    entering_reset;
     beat_t beat;
 
     strobe = vtg_line_start && !vtg_previous;
@@ -1274,39 +1299,42 @@
       input_pulses++;
     end
 
-    // the first low cycle still shows the outputs of the edge before it
+    // The block samples vrst_n at rising edges. It runs on through the first two edges after vrst_n
+    // falls and its ports load their reset values at the third, which the fourth cycle shows.
     if (!vrst_n) begin
-      if (reset_low_cycles > 0) begin
-        check_reset_outputs();
+      if (reset_low_cycles == 0) begin
+        reset_fall = cycle;
       end
       reset_low_cycles++;
+      release_cycle = cycle + 4;
+    end else begin
+      reset_low_cycles = 0;
+    end
+    entering_reset = cycle < reset_fall + 3;
+    if (cycle < release_cycle && !entering_reset) begin
+      check_reset_outputs();
       reset_model();
       if (ready_previous) begin
         ready_falls.push_back(cycle);
         ready_previous = 1'b0;
       end
-      release_cycle = cycle + 3;
+      loader_end = release_cycle + LOADER_CYCLES;
       stall_cycles = 0;
       stall_frame_starts = 0;
       vtg_previous = 1'b0;
       return;
     end
-    reset_low_cycles = 0;
 
-    // the synchronizer holds every register through the second edge after release
-    if (cycle <= release_cycle) begin
+    // the synchronizer holds every register through the third edge after release
+    if (cycle == release_cycle) begin
       check_reset_outputs();
     end
-    if (cycle < release_cycle) begin
-      vtg_previous = 1'b0;
-      return;
-    end
 
     // input side
     if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) begin
       report("s_axis_tready unknown");
     end
-    if (s_axis_tready !== 1'b0 && cycle < release_cycle + LOADER_CYCLES) begin
+    if (s_axis_tready !== 1'b0 && cycle < loader_end) begin
       report("s_axis_tready high while the kernel loader runs");
     end
     if (s_axis_tready === 1'b1 && !ready_previous) begin
@@ -1322,7 +1350,12 @@
       stall_cycles = 0;
       stall_frame_starts = 0;
     end
-    if (accepted) begin
+    if (accepted && entering_reset) begin
+      beats_lost++;
+      if (trace) begin
+        $display("LOST cycle=%0d tuser=%b tlast=%b tdata=%h", cycle, s_axis_tuser, s_axis_tlast, s_axis_tdata);
+      end
+    end else if (accepted) begin
       beat.cycle = cycle;
       beat.tuser = s_axis_tuser;
       beat.tlast = s_axis_tlast;
@@ -1335,9 +1368,13 @@
     settle_input(cycle - 2);
     check_err_input();
 
-    // strobe, then the pins' own cycle
-    if (strobe) begin
+    // Strobe, then the pins' own cycle. A strobe in the three cycles before the reset takes hold starts
+    // nothing, but one at the first edge still flags err_strobe at the second while a line is busy.
+    if (strobe && !entering_reset) begin
       take_strobe(cycle);
+    end else if (strobe && cycle == reset_fall && expected_lines.size() > 0) begin
+      strobes_ignored++;
+      expected_err_strobe.push_back(cycle + 2);
     end
 
     // every hold of the input ends by the second output frame start, so a third is a deadlock
@@ -1433,9 +1470,9 @@
       end
     end
 
-    $display("SUMMARY test=%s cycles=%0d frames=%0d output_frames=%0d lines=%0d black=%0d either=%0d sent_black=%0d ignored=%0d err_input=%0d mismatches=%0d",
+    $display("SUMMARY test=%s cycles=%0d frames=%0d output_frames=%0d lines=%0d black=%0d either=%0d sent_black=%0d ignored=%0d err_input=%0d lost=%0d mismatches=%0d",
              test_name, cycle, frames_seen, output_frames, lines_sent, lines_black, lines_either, lines_sent_black,
-             strobes_ignored, input_pulses, failures);
+             strobes_ignored, input_pulses, beats_lost, failures);
     if (failures == 0) begin
       $display("BENCH PASS");
       $finish;
@@ -1445,6 +1482,23 @@
     end
   endtask
 
+  // every output changes at a rising edge of vclk, the assertion of vrst_n included
+  realtime rise_time = -1.0;
+  bit      edges_checked = 1'b0;
+
+  always @(posedge vclk) begin
+    rise_time = $realtime;
+  end
+
+  always @(s_axis_tready, m_axis_tdata, m_axis_tuser, m_axis_tlast, m_axis_tvalid, err_underrun, err_strobe,
+           err_input) begin
+    if (edges_checked && $realtime != rise_time) begin
+      report($sformatf("outputs changed at %0.3f ns, off the rising edge at %0.3f ns: tready=%b tvalid=%b tdata=%h tuser=%b tlast=%b underrun=%b err_strobe=%b err_input=%b",
+                       $realtime, rise_time, s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast,
+                       err_underrun, err_strobe, err_input));
+    end
+  end
+
   initial begin
     string root;
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1462,6 +1516,7 @@
     while (!finished) begin
       @(negedge vclk);
       if (cycle >= 0) begin
+        edges_checked = 1'b1;
         drive_dma();
       end else begin
         vrst_n = 1'b0;
