--- a/rtl/oneida_scl.sv
+++ b/rtl/oneida_scl.sv
@@ -33,12 +33,14 @@
   localparam int BEGIN_DELAY = LATENCY - DATAPATH_EDGES - 11;
 
   logic rst_n;
+  logic port_enable;
 
   scl_reset_sync u_reset_sync (
     .clk         (vclk),
     .async_rst_n (vrst_n),
     .scan_mode   (scan_mode),
-    .rst_n       (rst_n)
+    .rst_n       (rst_n),
+    .port_enable (port_enable)
   );
 
   // scan chains are stitched after placement
@@ -115,6 +117,7 @@
   scl_input u_input (
     .clk                (vclk),
     .rst_n              (rst_n),
+    .port_enable        (port_enable),
     .scan_en            (scan_en),
     .s_axis_tdata       (s_axis_tdata),
     .s_axis_tuser       (s_axis_tuser),
@@ -207,7 +210,7 @@
     if (!rst_n) begin
       err_input <= 1'b0;
     end else begin
-      err_input <= input_error;
+      err_input <= input_error && port_enable;
     end
   end
 
@@ -230,6 +233,7 @@
   ) u_line_buffer (
     .clk                (vclk),
     .rst_n              (rst_n),
+    .port_enable        (port_enable),
     .line_start         (line_start),
     .store_start        (store_start),
     .store_row          (store_row),
@@ -375,6 +379,7 @@
   scl_blend u_blend (
     .clk               (vclk),
     .rst_n             (rst_n),
+    .port_enable       (port_enable),
     .scan_en           (scan_en),
     .pixel_valid       (pixel_valid),
     .pixel_first       (pixel_first),
--- a/rtl/scl_blend.sv
+++ b/rtl/scl_blend.sv
@@ -1,6 +1,7 @@
 module scl_blend (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               port_enable,
   input  logic               scan_en,
   input  logic               pixel_valid,
   input  logic               pixel_first,
@@ -102,6 +103,10 @@
   end
 
   // output registers
+  logic sending;
+
+  assign sending = valid[STAGES] && port_enable;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       m_axis_tdata <= '0;
@@ -110,17 +115,17 @@
       m_axis_tvalid <= 1'b0;
       err_underrun <= 1'b0;
     end else begin
-      if (!valid[STAGES]) begin
+      if (!sending) begin
         m_axis_tdata <= '0;
       end else if (black[STAGES]) begin
         m_axis_tdata <= {8'd128, output_range ? 8'd16 : 8'd0};
       end else begin
         m_axis_tdata <= {chroma, luma};
       end
-      m_axis_tuser <= valid[STAGES] && frame[STAGES];
-      m_axis_tlast <= valid[STAGES] && last[STAGES];
-      m_axis_tvalid <= valid[STAGES];
-      err_underrun <= valid[STAGES] && first[STAGES] && black[STAGES];
+      m_axis_tuser <= sending && frame[STAGES];
+      m_axis_tlast <= sending && last[STAGES];
+      m_axis_tvalid <= sending;
+      err_underrun <= sending && first[STAGES] && black[STAGES];
     end
   end
 
--- a/rtl/scl_input.sv
+++ b/rtl/scl_input.sv
@@ -1,6 +1,7 @@
 module scl_input (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        port_enable,
   input  logic        scan_en,
   input  logic [31:0] s_axis_tdata,
   input  logic [1:0]  s_axis_tuser,
@@ -498,7 +499,7 @@
         claim_age <= claim_age - 3'd1;
       end
       backlog <= backlog_next;
-      s_axis_tready <= ready_next;
+      s_axis_tready <= ready_next && port_enable;
       err_input <= backlog != '0;
     end
   end
--- a/rtl/scl_line_buffer.sv
+++ b/rtl/scl_line_buffer.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         port_enable,
   input  logic         line_start,
   input  logic         store_start,
   input  logic [10:0]  store_row,
@@ -115,7 +116,7 @@
       line_count <= '0;
       more_lines <= 1'b0;
     end else begin
-      err_strobe <= strobe && busy;
+      err_strobe <= strobe && busy && port_enable;
       frame_take <= first_s1;
       sent_s1 <= send;
       first_s1 <= accept && frame_start;
@@ -147,7 +148,9 @@
     end
   end
 
-  assign output_busy = frame_active;
+  // Kernel writes wait for a ready frame and for any line in the filters, black lines included,
+  // and go ahead between the lines of an unready frame.
+  assign output_busy = (frame_active && frame_ready) || busy;
 
   // frame roles and slot table
   logic              input_taken;
--- a/rtl/scl_reset_sync.sv
+++ b/rtl/scl_reset_sync.sv
@@ -2,23 +2,31 @@
   input  logic clk,
   input  logic async_rst_n,
   input  logic scan_mode,
-  output logic rst_n
+  output logic rst_n,
+  output logic port_enable
 );
 
   logic [1:0] stages;
+  logic       clear_stage;
 
-  always_ff @(posedge clk or negedge async_rst_n) begin
-    if (!async_rst_n) begin
-      stages <= 2'b00;
-    end else begin
-      stages <= {stages[0], 1'b1};
-    end
+  // Both edges of the reset pass the two stages, so the registers enter reset in step with clk.
+  always_ff @(posedge clk) begin
+    stages <= {stages[0], async_rst_n};
+  end
+
+  // The synchronized reset holds the port registers' next values at their reset values, and one
+  // edge later clears every register through rst_n, so that the outputs change only at edges and
+  // the rest enters reset right after them.
+  assign port_enable = stages[1];
+
+  always_ff @(posedge clk) begin
+    clear_stage <= stages[1];
   end
 
   // The scan bypass is one multiplexer cell, because a choice built of gates can glitch the reset
   // when scan_mode and an input change together.
   sg13g2_mux2_1 u_bypass (
-    .A0 (stages[1]),
+    .A0 (clear_stage),
     .A1 (async_rst_n),
     .S  (scan_mode),
     .X  (rst_n)
