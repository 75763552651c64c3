diff -ruN a/tb/oneida_scl_tb.sv b/tb/oneida_scl_tb.sv
--- a/tb/oneida_scl_tb.sv
+++ b/tb/oneida_scl_tb.sv
@@ -12,7 +12,8 @@
   localparam int LOADER_CYCLES = 256;
   localparam int SLOTS = 5;
   localparam int INPUT_ERROR_WINDOW = 8;
-  localparam logic [15:0] BLACK = 16'h8010;
+  localparam logic [15:0] BLACK_FULL = 16'h8000;
+  localparam logic [15:0] BLACK_LIMITED = 16'h8010;
 
   localparam byte KIND_BEAT = "B";
   localparam byte KIND_IDLE = "I";
@@ -106,6 +107,7 @@
     int source;
     int line;
     int output_frame;
+    int output_range;
   } line_t;
 
   string       test_name;
@@ -488,6 +490,7 @@
   int shadow_origin_y;
   int shadow_frac_y;
   int shadow_step_y;
+  bit shadow_output_range;
 
   function automatic int limit(int value, int low, int high);
     return value < low ? low : value > high ? high : value;
@@ -501,6 +504,7 @@
     shadow_origin_y = 0;
     shadow_frac_y = 0;
     shadow_step_y = 32'h10000;
+    shadow_output_range = 1'b0;
   endtask
 
   // the register write, and whether it pulses err_input
@@ -539,9 +543,10 @@
         return shadow_step_y != raw;
       end
       8'h0B: return (value & 32'h1F) > 16;
-      // OUTPUT_RANGE (release 1.1) takes bit 0 and ignores the rest without an error; the range itself
-      // shows only in the expected images
-      8'h04, 8'h06, 8'h0A, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11: ;
+      // OUTPUT_RANGE takes bit 0 and ignores the rest without an error. The expected images carry its
+      // clip, and black lines follow it from release 1.3.
+      8'h0F: shadow_output_range = data[0];
+      8'h04, 8'h06, 8'h0A, 8'h0C, 8'h0D, 8'h0E, 8'h10, 8'h11: ;
       default: return 1'b1;
     endcase
     return 1'b0;
@@ -563,6 +568,7 @@
   int     frame_taken_cycle[$];
   int     frame_output_end[$];
   bit     frame_lost[$];
+  bit     frame_range[$];
   int     short_row_tlast[longint];
   int     ready_rises[$];
   int     ready_falls[$];
@@ -587,6 +593,7 @@
   int     output_width;
   int     output_height;
   int     output_line;
+  bit     output_range;
   int     output_strobes[$];
   int     previous_source;
   int     previous_width;
@@ -719,6 +726,7 @@
     frame_taken_cycle.push_back(-1);
     frame_output_end.push_back(-1);
     frame_lost.push_back(1'b0);
+    frame_range.push_back(shadow_output_range);
     input_frame = frame;
     input_beats = 1;
     if (pending_frame >= 0) begin
@@ -960,6 +968,7 @@
       output_source = pending_frame;
       output_width = frames[pending_frame].width;
       output_height = frames[pending_frame].height;
+      output_range = frame_range[pending_frame];
       frame_taken[pending_frame] = 1'b1;
       frame_taken_cycle[pending_frame] = strobe;
       pending_frame = -1;
@@ -982,6 +991,7 @@
     line.source = output_source;
     line.line = output_line;
     line.output_frame = output_frames;
+    line.output_range = output_range;
     if (output_source < 0 || output_discarded) begin
       line.kind = LINE_BLACK;
     end else if (closed_early[output_source]) begin
@@ -997,7 +1007,8 @@
     end
     expected_lines.push_back(line);
     if (trace) begin
-      $display("LINE cycle=%0d %s kind=%s", strobe, line_name(line), kind_name(line.kind));
+      $display("LINE cycle=%0d %s kind=%s range=%0d", strobe, line_name(line), kind_name(line.kind),
+               line.output_range);
     end
     lines_sent++;
     lines_black += line.kind == LINE_BLACK;
@@ -1066,6 +1077,7 @@
     output_width = 1920;
     output_height = 1080;
     output_line = 0;
+    output_range = 1'b0;
     output_strobes.delete();
     previous_source = -1;
     previous_strobes.delete();
@@ -1107,7 +1119,7 @@
   task automatic check_pixel(line_t line, bit black);
     logic [15:0] expected;
     if (black) begin
-      expected = BLACK;
+      expected = line.output_range != 0 ? BLACK_LIMITED : BLACK_FULL;
     end else if (line.source >= 0 && frames[line.source].pixels > 0) begin
       expected = pixels[frames[line.source].base + line.line * line.width + pixel_index];
     end else begin
