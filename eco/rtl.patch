--- a/rtl/oneida_scl.sv
+++ b/rtl/oneida_scl.sv
@@ -79,6 +79,7 @@
   logic [16:0]  out_step_x;
   logic [16:0]  out_step_y;
   logic [23:0]  out_energy_min;
+  logic         out_output_range;
   logic [4:0]   out_coherence_min;
   logic [12:0]  out_alias_t1;
   logic [12:0]  out_alias_t2;
@@ -194,6 +195,7 @@
     .out_alias_t1       (out_alias_t1),
     .out_alias_t2       (out_alias_t2),
     .out_alias_t3       (out_alias_t3),
+    .out_output_range   (out_output_range),
     .kernel_write       (kernel_write),
     .kernel_table       (kernel_table),
     .kernel_entry       (kernel_entry),
@@ -379,6 +381,7 @@
     .pixel_last        (pixel_last),
     .pixel_frame       (pixel_frame),
     .pixel_black       (pixel_black),
+    .output_range      (out_output_range),
     .coherence         (coherence),
     .directional_value (directional_value),
     .polyphase_luma    (polyphase_luma),
--- a/rtl/scl_blend.sv
+++ b/rtl/scl_blend.sv
@@ -7,6 +7,7 @@
   input  logic               pixel_last,
   input  logic               pixel_frame,
   input  logic               pixel_black,
+  input  logic               output_range,
   input  logic [4:0]         coherence,
   input  logic signed [17:0] directional_value,
   input  logic signed [25:0] polyphase_luma,
@@ -60,10 +61,22 @@
 
   assign chroma_rounded = 12'((27'(polyphase_chroma) + 27'sd8192) >>> 14);
 
+  // Limited-range flags compare the unrounded value with each bound less the rounding half, so that
+  // they settle beside the rounding add and only the final select follows it.
+  logic chroma_low;
+  logic chroma_high;
+
+  assign chroma_low = polyphase_chroma < 26'sd253952;
+  assign chroma_high = polyphase_chroma >= 26'sd3940352;
+
   always_ff @(posedge gated_clk) begin
     directional_part <= $signed({1'b0, coherence}) * directional_value;
     polyphase_part <= $signed({1'b0, 5'd16 - coherence}) * polyphase_luma;
-    chroma <= chroma_rounded[11] ? 8'd0 : (chroma_rounded > 12'sd255 ? 8'd255 : chroma_rounded[7:0]);
+    if (output_range) begin
+      chroma <= chroma_low ? 8'd16 : (chroma_high ? 8'd240 : chroma_rounded[7:0]);
+    end else begin
+      chroma <= chroma_rounded[11] ? 8'd0 : (chroma_rounded > 12'sd255 ? 8'd255 : chroma_rounded[7:0]);
+    end
   end
 
   logic signed [31:0] mix;
@@ -72,7 +85,21 @@
 
   assign mix = 32'($signed({directional_part, 6'b000000})) + 32'(polyphase_part) + 32'sd131072;
   assign luma_rounded = 14'(mix >>> 18);
-  assign luma = luma_rounded[13] ? 8'd0 : (luma_rounded > 14'sd255 ? 8'd255 : luma_rounded[7:0]);
+  logic signed [31:0] mix_unrounded;
+  logic               luma_low;
+  logic               luma_high;
+
+  assign mix_unrounded = 32'($signed({directional_part, 6'b000000})) + 32'(polyphase_part);
+  assign luma_low = mix_unrounded < 32'sd4063232;
+  assign luma_high = mix_unrounded >= 32'sd61734912;
+
+  always_comb begin
+    if (output_range) begin
+      luma = luma_low ? 8'd16 : (luma_high ? 8'd235 : luma_rounded[7:0]);
+    end else begin
+      luma = luma_rounded[13] ? 8'd0 : (luma_rounded > 14'sd255 ? 8'd255 : luma_rounded[7:0]);
+    end
+  end
 
   // output registers
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/scl_config.sv
+++ b/rtl/scl_config.sv
@@ -37,6 +37,7 @@
   output logic [12:0] out_alias_t1,
   output logic [12:0] out_alias_t2,
   output logic [12:0] out_alias_t3,
+  output logic        out_output_range,
   output logic        kernel_write,
   output logic        kernel_table,
   output logic [7:0]  kernel_entry,
@@ -47,6 +48,7 @@
   localparam int FIELDS = 15;
   localparam logic [7:0] KERNEL_INDEX = 8'h10;
   localparam logic [7:0] KERNEL_DATA = 8'h11;
+  localparam logic [7:0] OUTPUT_RANGE = 8'h0F;
 
   typedef struct packed {
     logic [11:0] src_width;
@@ -122,7 +124,8 @@
     clamped[11] = coherence_value != write_data[4:0];
   end
 
-  assign known = write_address < 8'(FIELDS) || write_address == KERNEL_INDEX || write_address == KERNEL_DATA;
+  assign known = write_address < 8'(FIELDS) || write_address == OUTPUT_RANGE || write_address == KERNEL_INDEX
+                 || write_address == KERNEL_DATA;
   assign write_error = write_valid && (known ? write_address < 8'(FIELDS) && clamped[4'(write_address)] : 1'b1);
 
   // shadow bank, one clock gate per register
@@ -276,6 +279,28 @@
     end
   end
 
+  // output range, kept out of bank_t so that the bank registers keep their bit positions
+  logic range_write;
+  logic range_clock;
+  logic shadow_output_range;
+
+  assign range_write = write_valid && write_address == OUTPUT_RANGE;
+
+  scl_clock_gate u_range_gate (
+    .clk         (clk),
+    .enable      (range_write || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (range_clock)
+  );
+
+  always_ff @(posedge range_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      shadow_output_range <= 1'b0;
+    end else begin
+      shadow_output_range <= write_data[0];
+    end
+  end
+
   assign shadow_src_pairs = shadow_src_width[11:1];
 
   assign shadow = '{
@@ -346,6 +371,16 @@
     end
   end
 
+  logic pending_output_range;
+
+  always_ff @(posedge pending_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      pending_output_range <= 1'b0;
+    end else begin
+      pending_output_range <= shadow_output_range;
+    end
+  end
+
   assign pending_src_height = pending.src_height;
   assign pending_out_height = pending.out_height;
   assign pending_origin_y = pending.origin_y;
@@ -394,6 +429,14 @@
     end
   end
 
+  always_ff @(posedge output_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      out_output_range <= 1'b0;
+    end else begin
+      out_output_range <= pending_output_range;
+    end
+  end
+
   // reset loader
   logic [7:0] loader_count;
 
