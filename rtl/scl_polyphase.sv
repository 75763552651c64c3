module scl_polyphase (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pixel_valid,
  input  logic               pixel_last,
  input  logic               pixel_even,
  input  logic [5:0]         pixel_phase_x,
  input  logic [5:0]         pixel_phase_c,
  input  logic [511:0]       window_luma,
  input  logic [511:0]       window_chroma,
  input  logic [5:0]         line_phase_y,
  input  logic               line_prepare,
  input  logic [1:0]         bandwidth,
  input  logic               kernel_write,
  input  logic               kernel_table,
  input  logic               kernel_both,
  input  logic [7:0]         kernel_entry,
  input  logic [47:0]        kernel_taps,
  output logic signed [25:0] polyphase_luma,
  output logic signed [25:0] polyphase_chroma
);

  logic       gated_clk;
  logic [6:1] valid;
  logic       preparing;
  logic [2:0] prepare_step;
  logic       line_open;
  logic [5:0] line_phase;

  // pixel occupancy and line preparation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      preparing <= 1'b0;
      prepare_step <= '0;
      line_open <= 1'b0;
      line_phase <= '0;
    end else begin
      valid <= {valid[5:1], pixel_valid};
      if (line_prepare) begin
        preparing <= 1'b1;
        prepare_step <= '0;
        line_phase <= line_phase_y;
      end else if (preparing) begin
        prepare_step <= prepare_step + 3'd1;
        if (prepare_step == 3'd5) begin
          preparing <= 1'b0;
        end
      end
      if (line_prepare) begin
        line_open <= 1'b1;
      end else if (pixel_valid && pixel_last) begin
        line_open <= 1'b0;
      end
    end
  end

  // Kernel tables and line phase stay fixed while a line is in the filter. The checks are off while
  // the reset is low or unknown, so that a four-state simulation does not fail before it acts.
  // Lint counts the disable condition as a synchronous use of the reset.
  /* verilator lint_off SYNCASYNCNET */
  kernel_write_outside_lines: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(kernel_write && (line_prepare || line_open || pixel_valid || (|valid))));

  prepare_between_lines: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(line_prepare && (pixel_valid || (|valid))));

  prepare_before_pixels: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(pixel_valid && preparing && prepare_step < 3'd5));
  /* verilator lint_on SYNCASYNCNET */

  scl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pixel_valid | (|valid) | line_prepare | preparing),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // patches, Cr of a pair held for its odd pixel
  logic [127:0] luma_patch_s1;
  logic [127:0] chroma_patch_s1;
  logic [127:0] red_patch;
  logic [5:0]   phase_x_s1;
  logic [5:0]   phase_c_s1;
  logic         even_s1;

  always_ff @(posedge gated_clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        luma_patch_s1[(row * 4 + column) * 8 +: 8] <= window_luma[(row * 16 + 6 + column) * 8 +: 8];
        if (pixel_even) begin
          chroma_patch_s1[(row * 4 + column) * 8 +: 8] <= window_chroma[(row * 16 + 4 + 2 * column) * 8 +: 8];
        end else begin
          chroma_patch_s1[(row * 4 + column) * 8 +: 8] <= red_patch[(row * 4 + column) * 8 +: 8];
        end
        if (pixel_valid && pixel_even) begin
          red_patch[(row * 4 + column) * 8 +: 8] <= window_chroma[(row * 16 + 5 + 2 * column) * 8 +: 8];
        end
      end
    end
    phase_x_s1 <= pixel_phase_x;
    phase_c_s1 <= pixel_phase_c;
    even_s1 <= pixel_even;
  end

  // patches wait for the bandwidth
  logic [127:0] luma_patch_s2;
  logic [127:0] chroma_patch_s2;
  logic [127:0] luma_patch_s3;
  logic [127:0] chroma_patch_s3;
  logic [5:0]   phase_x_s2;
  logic [5:0]   phase_c_s2;
  logic         even_s2;

  always_ff @(posedge gated_clk) begin
    luma_patch_s2 <= luma_patch_s1;
    chroma_patch_s2 <= chroma_patch_s1;
    luma_patch_s3 <= luma_patch_s2;
    chroma_patch_s3 <= chroma_patch_s2;
    phase_x_s2 <= phase_x_s1;
    phase_c_s2 <= phase_c_s1;
    even_s2 <= even_s1;
  end

  // kernel table ports
  logic [7:0]  luma_address;
  logic        luma_enable;
  logic        luma_write;
  logic [7:0]  chroma_address;
  logic        chroma_enable;
  logic        chroma_write;
  logic [47:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_address <= '0;
      luma_enable <= 1'b0;
      luma_write <= 1'b0;
      chroma_address <= '0;
      chroma_enable <= 1'b0;
      chroma_write <= 1'b0;
      write_data <= '0;
    end else begin
      luma_enable <= 1'b0;
      luma_write <= 1'b0;
      chroma_enable <= 1'b0;
      chroma_write <= 1'b0;
      if (kernel_write) begin
        write_data <= kernel_taps;
      end

      // the loader fills both tables with one write
      if (kernel_write && (kernel_both || !kernel_table)) begin
        luma_address <= kernel_entry;
        luma_enable <= 1'b1;
        luma_write <= 1'b1;
      end else if (line_prepare) begin
        luma_address <= {2'd0, line_phase_y};
        luma_enable <= 1'b1;
      end else if (preparing && prepare_step < 3'd3) begin
        luma_address <= {prepare_step[1:0] + 2'd1, line_phase};
        luma_enable <= 1'b1;
      end else if (valid[2]) begin
        luma_address <= {bandwidth, phase_x_s2};
        luma_enable <= 1'b1;
      end

      // an odd pixel reads its pair's entry again
      if (kernel_write && (kernel_both || kernel_table)) begin
        chroma_address <= kernel_entry;
        chroma_enable <= 1'b1;
        chroma_write <= 1'b1;
      end else if (line_prepare) begin
        chroma_address <= {2'd0, line_phase_y};
        chroma_enable <= 1'b1;
      end else if (preparing && prepare_step < 3'd3) begin
        chroma_address <= {prepare_step[1:0] + 2'd1, line_phase};
        chroma_enable <= 1'b1;
      end else if (valid[2]) begin
        if (even_s2) begin
          chroma_address <= {bandwidth, phase_c_s2};
        end
        chroma_enable <= 1'b1;
      end
    end
  end

  logic [47:0] luma_read;
  logic [47:0] chroma_read;

  scl_sram_256x48 u_kernel_luma (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (luma_enable),
    .write      (luma_write),
    .address    (luma_address),
    .write_data (write_data),
    .read_data  (luma_read)
  );

  scl_sram_256x48 u_kernel_chroma (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (chroma_enable),
    .write      (chroma_write),
    .address    (chroma_address),
    .write_data (write_data),
    .read_data  (chroma_read)
  );

  // vertical kernels of the line, one per bandwidth
  logic [47:0] luma_kernel [4];
  logic [47:0] chroma_kernel [4];

  always_ff @(posedge gated_clk) begin
    if (preparing && prepare_step >= 3'd2) begin
      luma_kernel[2'(prepare_step - 3'd2)] <= luma_read;
      chroma_kernel[2'(prepare_step - 3'd2)] <= chroma_read;
    end
  end

  // both pixels of a pair use the bandwidth of the even one
  logic [1:0]  chroma_band;
  logic [1:0]  chroma_band_s3;
  logic [47:0] luma_vertical_s3;
  logic [47:0] chroma_vertical_s3;

  assign chroma_band = (valid[2] && even_s2) ? bandwidth : chroma_band_s3;

  always_ff @(posedge gated_clk) begin
    chroma_band_s3 <= chroma_band;
    luma_vertical_s3 <= luma_kernel[bandwidth];
    chroma_vertical_s3 <= chroma_kernel[chroma_band];
  end

  scl_separable_filter u_luma_filter (
    .clk               (gated_clk),
    .patch             (luma_patch_s3),
    .vertical_kernel   (luma_vertical_s3),
    .horizontal_kernel (luma_read),
    .result            (polyphase_luma)
  );

  scl_separable_filter u_chroma_filter (
    .clk               (gated_clk),
    .patch             (chroma_patch_s3),
    .vertical_kernel   (chroma_vertical_s3),
    .horizontal_kernel (chroma_read),
    .result            (polyphase_chroma)
  );

endmodule
