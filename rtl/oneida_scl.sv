module oneida_scl #(
  parameter int DIRECTIONS = 16
) (
  input  logic        vclk,
  input  logic        vrst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        vtg_line_start,
  output logic        err_underrun,
  output logic        err_strobe,
  output logic        err_input,
  input  logic        scan_en,
  input  logic        scan_mode,
  // scan_in reaches only the chains that are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Edges from the strobe's port flip-flop to m_axis_tvalid, and from the window's pixel_valid
  // to m_axis_tvalid through the datapath. A line needs eleven edges from its strobe to its
  // first pixel_valid, so the datapath may take nine edges at most.
  localparam int LATENCY = 20;
  localparam int DATAPATH_EDGES = 9;
  localparam int BEGIN_DELAY = LATENCY - DATAPATH_EDGES - 11;

  logic rst_n;

  scl_reset_sync u_reset_sync (
    .clk         (vclk),
    .async_rst_n (vrst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // strobe port flip-flop
  logic line_start;

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= 1'b0;
    end else begin
      line_start <= vtg_line_start;
    end
  end

  // input side and banks
  logic         store_start;
  logic [10:0]  store_row;
  logic         store_write;
  logic [7:0]   store_address;
  logic [63:0]  store_luma;
  logic [63:0]  store_chroma;
  logic         store_done;
  logic         frame_open;
  logic         frame_close;
  logic         frame_empty;
  logic         slot_free;
  logic         frame_take;
  logic         output_busy;
  logic         pending_full;
  logic [11:0]  out_src_width;
  logic [10:0]  out_src_height;
  logic [10:0]  out_out_width;
  logic [10:0]  out_out_height;
  logic [10:0]  out_origin_x;
  logic [15:0]  out_frac_x;
  logic [16:0]  out_step_x;
  logic [16:0]  out_step_y;
  logic [23:0]  out_energy_min;
  logic [4:0]   out_coherence_min;
  logic [12:0]  out_alias_t1;
  logic [12:0]  out_alias_t2;
  logic [12:0]  out_alias_t3;
  logic         kernel_write;
  logic         kernel_table;
  logic [7:0]   kernel_entry;
  logic [47:0]  kernel_taps;
  logic         kernel_both;
  logic         input_error;

  logic         write_valid;
  logic [7:0]   write_address;
  logic [23:0]  write_data;
  logic         write_error;
  logic         copy_request;
  logic         open_request;
  logic         drop_request;
  logic         pending_next;
  logic         loading;
  logic         loader_last;
  logic [10:0]  shadow_src_pairs;
  logic [10:0]  shadow_src_height;
  logic [10:0]  shadow_origin_y;
  logic         shadow_row0_next;
  logic         shadow_pair_next;
  logic [10:0]  pending_src_height;
  logic [10:0]  pending_out_height;
  logic [10:0]  pending_origin_y;
  logic [15:0]  pending_frac_y;
  logic [16:0]  pending_step_y;

  scl_input u_input (
    .clk                (vclk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .store_start        (store_start),
    .store_row          (store_row),
    .store_write        (store_write),
    .store_address      (store_address),
    .store_luma         (store_luma),
    .store_chroma       (store_chroma),
    .store_done         (store_done),
    .frame_open         (frame_open),
    .frame_close        (frame_close),
    .frame_empty        (frame_empty),
    .slot_free          (slot_free),
    .output_busy        (output_busy),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_error        (write_error),
    .copy_request       (copy_request),
    .open_request       (open_request),
    .drop_request       (drop_request),
    .pending_next       (pending_next),
    .loading            (loading),
    .loader_last        (loader_last),
    .shadow_src_pairs   (shadow_src_pairs),
    .shadow_src_height  (shadow_src_height),
    .shadow_origin_y    (shadow_origin_y),
    .shadow_row0_next   (shadow_row0_next),
    .shadow_pair_next   (shadow_pair_next),
    .pending_src_height (pending_src_height),
    .pending_out_height (pending_out_height),
    .pending_origin_y   (pending_origin_y),
    .pending_frac_y     (pending_frac_y),
    .pending_step_y     (pending_step_y),
    .err_input          (input_error)
  );

  scl_config u_config (
    .clk                (vclk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_error        (write_error),
    .copy_request       (copy_request),
    .open_request       (open_request),
    .drop_request       (drop_request),
    .pending_next       (pending_next),
    .loading            (loading),
    .loader_last        (loader_last),
    .shadow_src_pairs   (shadow_src_pairs),
    .shadow_src_height  (shadow_src_height),
    .shadow_origin_y    (shadow_origin_y),
    .shadow_row0_next   (shadow_row0_next),
    .shadow_pair_next   (shadow_pair_next),
    .pending_src_height (pending_src_height),
    .pending_out_height (pending_out_height),
    .pending_origin_y   (pending_origin_y),
    .pending_frac_y     (pending_frac_y),
    .pending_step_y     (pending_step_y),
    .frame_take         (frame_take),
    .pending_full       (pending_full),
    .out_src_width      (out_src_width),
    .out_src_height     (out_src_height),
    .out_out_width      (out_out_width),
    .out_out_height     (out_out_height),
    .out_origin_x       (out_origin_x),
    .out_frac_x         (out_frac_x),
    .out_step_x         (out_step_x),
    .out_step_y         (out_step_y),
    .out_energy_min     (out_energy_min),
    .out_coherence_min  (out_coherence_min),
    .out_alias_t1       (out_alias_t1),
    .out_alias_t2       (out_alias_t2),
    .out_alias_t3       (out_alias_t3),
    .kernel_write       (kernel_write),
    .kernel_table       (kernel_table),
    .kernel_entry       (kernel_entry),
    .kernel_taps        (kernel_taps),
    .kernel_both        (kernel_both)
  );

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      err_input <= 1'b0;
    end else begin
      err_input <= input_error;
    end
  end

  // line buffer
  logic         line_begin;
  logic         line_black;
  logic         line_frame;
  logic         luma_read;
  logic [7:0]   luma_address;
  logic         chroma_read;
  logic [7:0]   chroma_address;
  logic [255:0] luma_rows;
  logic [255:0] chroma_rows;
  logic         line_prepare;
  logic [5:0]   line_phase_y;

  scl_line_buffer #(
    .LATENCY     (LATENCY),
    .BEGIN_DELAY (BEGIN_DELAY)
  ) u_line_buffer (
    .clk                (vclk),
    .rst_n              (rst_n),
    .line_start         (line_start),
    .store_start        (store_start),
    .store_row          (store_row),
    .store_write        (store_write),
    .store_address      (store_address),
    .store_luma         (store_luma),
    .store_chroma       (store_chroma),
    .store_done         (store_done),
    .frame_open         (frame_open),
    .frame_close        (frame_close),
    .frame_empty        (frame_empty),
    .slot_free          (slot_free),
    .frame_take         (frame_take),
    .output_busy        (output_busy),
    .pending_full       (pending_full),
    .pending_src_height (pending_src_height),
    .pending_origin_y   (pending_origin_y),
    .pending_frac_y     (pending_frac_y),
    .out_src_height     (out_src_height),
    .out_out_width      (out_out_width),
    .out_out_height     (out_out_height),
    .out_step_y         (out_step_y),
    .line_begin         (line_begin),
    .line_black         (line_black),
    .line_frame         (line_frame),
    .luma_read          (luma_read),
    .luma_address       (luma_address),
    .chroma_read        (chroma_read),
    .chroma_address     (chroma_address),
    .luma_rows          (luma_rows),
    .chroma_rows        (chroma_rows),
    .line_prepare       (line_prepare),
    .line_phase_y       (line_phase_y),
    .err_strobe         (err_strobe)
  );

  // window
  logic         pixel_valid;
  logic         pixel_first;
  logic         pixel_last;
  logic         pixel_frame;
  logic         pixel_black;
  logic         pixel_even;
  logic [5:0]   pixel_phase_x;
  logic [5:0]   pixel_phase_c;
  logic [511:0] window_luma;
  logic [511:0] window_chroma;

  scl_window u_window (
    .clk            (vclk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .line_begin     (line_begin),
    .line_black     (line_black),
    .line_frame     (line_frame),
    .src_width      (out_src_width),
    .out_width      (out_out_width),
    .origin_x       (out_origin_x),
    .frac_x         (out_frac_x),
    .step_x         (out_step_x),
    .luma_read      (luma_read),
    .luma_address   (luma_address),
    .chroma_read    (chroma_read),
    .chroma_address (chroma_address),
    .luma_rows      (luma_rows),
    .chroma_rows    (chroma_rows),
    .pixel_valid    (pixel_valid),
    .pixel_first    (pixel_first),
    .pixel_last     (pixel_last),
    .pixel_frame    (pixel_frame),
    .pixel_black    (pixel_black),
    .pixel_even     (pixel_even),
    .pixel_phase_x  (pixel_phase_x),
    .pixel_phase_c  (pixel_phase_c),
    .window_luma    (window_luma),
    .window_chroma  (window_chroma)
  );

  // datapath
  logic [1:0]         bandwidth;
  logic [3:0]         direction;
  logic [4:0]         coherence;
  logic signed [17:0] directional_value;
  logic signed [25:0] polyphase_luma;
  logic signed [25:0] polyphase_chroma;

  scl_tensor #(
    .DIRECTIONS (DIRECTIONS)
  ) u_tensor (
    .clk           (vclk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pixel_valid   (pixel_valid),
    .window_luma   (window_luma),
    .energy_min    (out_energy_min),
    .coherence_min (out_coherence_min),
    .alias_t1      (out_alias_t1),
    .alias_t2      (out_alias_t2),
    .alias_t3      (out_alias_t3),
    .bandwidth     (bandwidth),
    .direction     (direction),
    .coherence     (coherence)
  );

  scl_steering #(
    .DIRECTIONS (DIRECTIONS)
  ) u_steering (
    .clk               (vclk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pixel_valid       (pixel_valid),
    .pixel_phase_x     (pixel_phase_x),
    .window_luma       (window_luma),
    .line_phase_y      (line_phase_y),
    .line_prepare      (line_prepare),
    .direction         (direction),
    .directional_value (directional_value)
  );

  scl_polyphase u_polyphase (
    .clk              (vclk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pixel_valid      (pixel_valid),
    .pixel_last       (pixel_last),
    .pixel_even       (pixel_even),
    .pixel_phase_x    (pixel_phase_x),
    .pixel_phase_c    (pixel_phase_c),
    .window_luma      (window_luma),
    .window_chroma    (window_chroma),
    .line_phase_y     (line_phase_y),
    .line_prepare     (line_prepare),
    .bandwidth        (bandwidth),
    .kernel_write     (kernel_write),
    .kernel_table     (kernel_table),
    .kernel_entry     (kernel_entry),
    .kernel_taps      (kernel_taps),
    .kernel_both      (kernel_both),
    .polyphase_luma   (polyphase_luma),
    .polyphase_chroma (polyphase_chroma)
  );

  scl_blend u_blend (
    .clk               (vclk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pixel_valid       (pixel_valid),
    .pixel_first       (pixel_first),
    .pixel_last        (pixel_last),
    .pixel_frame       (pixel_frame),
    .pixel_black       (pixel_black),
    .coherence         (coherence),
    .directional_value (directional_value),
    .polyphase_luma    (polyphase_luma),
    .polyphase_chroma  (polyphase_chroma),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .err_underrun      (err_underrun)
  );

endmodule
