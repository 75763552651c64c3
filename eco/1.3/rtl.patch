--- a/rtl/scl_blend.sv
+++ b/rtl/scl_blend.sv
@@ -113,7 +113,7 @@
       if (!valid[STAGES]) begin
         m_axis_tdata <= '0;
       end else if (black[STAGES]) begin
-        m_axis_tdata <= {8'd128, 8'd16};
+        m_axis_tdata <= {8'd128, output_range ? 8'd16 : 8'd0};
       end else begin
         m_axis_tdata <= {chroma, luma};
       end
