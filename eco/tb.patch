diff -ruN a/tb/oneida_scl_tb.sv b/tb/oneida_scl_tb.sv
--- a/tb/oneida_scl_tb.sv
+++ b/tb/oneida_scl_tb.sv
@@ -539,7 +539,9 @@
         return shadow_step_y != raw;
       end
       8'h0B: return (value & 32'h1F) > 16;
-      8'h04, 8'h06, 8'h0A, 8'h0C, 8'h0D, 8'h0E, 8'h10, 8'h11: ;
+      // OUTPUT_RANGE (release 1.1) takes bit 0 and ignores the rest without an error; the range itself
+      // shows only in the expected images
+      8'h04, 8'h06, 8'h0A, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11: ;
       default: return 1'b1;
     endcase
     return 1'b0;
