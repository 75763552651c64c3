module scl_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         line_begin,
  input  logic         line_black,
  input  logic         line_frame,
  // bit 11 is set only for 2048, whose last column and pair the low bits give by wrapping
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  src_width,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0]  out_width,
  input  logic [10:0]  origin_x,
  input  logic [15:0]  frac_x,
  input  logic [16:0]  step_x,
  output logic         luma_read,
  output logic [7:0]   luma_address,
  output logic         chroma_read,
  output logic [7:0]   chroma_address,
  input  logic [255:0] luma_rows,
  input  logic [255:0] chroma_rows,
  output logic         pixel_valid,
  output logic         pixel_first,
  output logic         pixel_last,
  output logic         pixel_frame,
  output logic         pixel_black,
  output logic         pixel_even,
  output logic [5:0]   pixel_phase_x,
  output logic [5:0]   pixel_phase_c,
  output logic [511:0] window_luma,
  output logic [511:0] window_chroma
);

  localparam int LEAD_LIMIT = 5;

  // line geometry from the output bank
  logic signed [11:0] luma_start;
  logic signed [10:0] chroma_start;
  logic signed [9:0]  luma_first_word;
  logic signed [9:0]  chroma_first_word;
  logic [2:0]         luma_offset;
  logic [1:0]         chroma_offset;
  logic [7:0]         luma_last_word;
  logic [2:0]         luma_last_byte;
  logic [7:0]         chroma_last_word;
  logic [1:0]         chroma_last_pair;
  logic [10:0]        last_column;
  logic [9:0]         last_pair;

  assign luma_start = $signed({1'b0, origin_x}) - 12'sd7;
  assign chroma_start = $signed({1'b0, origin_x[10:1]}) - 11'sd3;
  assign last_column = src_width[10:0] - 11'd1;
  assign last_pair = src_width[10:1] - 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_first_word <= '0;
      chroma_first_word <= '0;
      luma_offset <= '0;
      chroma_offset <= '0;
      luma_last_word <= '0;
      luma_last_byte <= '0;
      chroma_last_word <= '0;
      chroma_last_pair <= '0;
    end else begin
      luma_first_word <= 10'(luma_start >>> 3);
      chroma_first_word <= 10'(chroma_start >>> 2);
      luma_offset <= luma_start[2:0];
      chroma_offset <= chroma_start[1:0];
      luma_last_word <= last_column[10:3];
      luma_last_byte <= last_column[2:0];
      chroma_last_word <= last_pair[9:2];
      chroma_last_pair <= last_pair[1:0];
    end
  end

  // line sequence
  logic [6:1]  begin_pipe;
  logic        line_image;
  logic        line_first_frame;
  logic        line_fetching;
  logic [10:0] line_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begin_pipe <= '0;
      line_image <= 1'b0;
      line_first_frame <= 1'b0;
      line_last <= '0;
    end else begin
      begin_pipe <= {begin_pipe[5:1], line_begin};
      if (line_begin) begin
        line_image <= !line_black;
        line_first_frame <= line_frame;
        line_last <= out_width - 11'd1;
      end
    end
  end

  // horizontal accumulator, one pixel ahead of the window
  logic        start;
  logic        running;
  logic        produce;
  logic [10:0] pixel_count;
  logic [10:0] pixel_index;
  logic        final_pixel;
  logic [15:0] position;
  logic [16:0] position_sum;
  logic        carry;
  logic        parity;

  assign start = begin_pipe[6];
  assign produce = start || running;
  assign pixel_index = start ? 11'd0 : pixel_count;
  assign final_pixel = pixel_index == line_last;
  assign position_sum = {1'b0, position} + step_x;
  assign carry = position_sum[16];

  logic [3:0] luma_shift;
  logic [3:0] chroma_shift;
  logic [3:0] luma_load;
  logic [3:0] chroma_load;
  logic       luma_window_enable;
  logic       chroma_window_enable;
  logic       luma_advance;
  logic       chroma_advance;

  assign luma_advance = produce && line_image && carry && !final_pixel;
  assign chroma_advance = luma_advance && parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pixel_count <= '0;
      position <= '0;
      parity <= 1'b0;
      pixel_valid <= 1'b0;
      pixel_first <= 1'b0;
      pixel_last <= 1'b0;
      pixel_frame <= 1'b0;
      pixel_black <= 1'b0;
      pixel_even <= 1'b0;
      pixel_phase_x <= '0;
      pixel_phase_c <= '0;
      luma_shift <= '0;
      chroma_shift <= '0;
      luma_load <= '0;
      chroma_load <= '0;
      luma_window_enable <= 1'b0;
      chroma_window_enable <= 1'b0;
    end else begin
      if (begin_pipe[1]) begin
        position <= frac_x;
        parity <= origin_x[0];
      end else if (produce) begin
        position <= position_sum[15:0];
        parity <= parity ^ carry;
      end

      if (produce) begin
        running <= !final_pixel;
        pixel_count <= pixel_index + 11'd1;
      end

      pixel_valid <= produce;
      pixel_first <= start;
      pixel_last <= produce && final_pixel;
      pixel_frame <= start && line_first_frame;
      pixel_black <= produce && !line_image;
      pixel_even <= produce && !pixel_index[0];
      if (produce) begin
        pixel_phase_x <= position[15:10];
        pixel_phase_c <= {parity, position[15:11]};
      end

      // registered enables, one copy per window row
      luma_shift <= {4{luma_advance}};
      chroma_shift <= {4{chroma_advance}};
      luma_load <= {4{begin_pipe[5] && line_image}};
      chroma_load <= {4{begin_pipe[5] && line_image}};
      luma_window_enable <= luma_advance || (begin_pipe[5] && line_image);
      chroma_window_enable <= chroma_advance || (begin_pipe[5] && line_image);
    end
  end

  // prefetch requests, at most three words of each plane ahead
  logic signed [9:0] luma_word;
  logic [1:0]        luma_entry;
  logic [2:0]        luma_lead;
  logic signed [9:0] chroma_word;
  logic [1:0]        chroma_entry;
  logic [2:0]        chroma_lead;
  logic              luma_cross;
  logic              chroma_cross;

  logic              luma_fetch;
  logic signed [9:0] luma_fetch_word;
  logic [1:0]        luma_fetch_entry;
  logic [2:0]        luma_fetch_lead;
  logic              chroma_fetch;
  logic signed [9:0] chroma_fetch_word;
  logic [1:0]        chroma_fetch_entry;
  logic [2:0]        chroma_fetch_lead;

  always_comb begin
    if (line_begin) begin
      luma_fetch = !line_black;
      luma_fetch_word = luma_first_word;
      luma_fetch_entry = 2'd0;
      luma_fetch_lead = 3'd0;
      chroma_fetch = !line_black;
      chroma_fetch_word = chroma_first_word;
      chroma_fetch_entry = 2'd0;
      chroma_fetch_lead = 3'd0;
    end else begin
      luma_fetch = line_fetching && luma_lead < 3'(LEAD_LIMIT);
      luma_fetch_word = luma_word;
      luma_fetch_entry = luma_entry;
      luma_fetch_lead = luma_lead;
      chroma_fetch = line_fetching && chroma_lead < 3'(LEAD_LIMIT);
      chroma_fetch_word = chroma_word;
      chroma_fetch_entry = chroma_entry;
      chroma_fetch_lead = chroma_lead;
    end
  end

  // clamped words: a word beyond an edge repeats that edge's sample
  logic [7:0] luma_edge_mask;
  logic [2:0] luma_edge_byte;
  logic [3:0] chroma_edge_mask;
  logic [1:0] chroma_edge_pair;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      luma_edge_mask[j] = luma_fetch_word < 10'sd0
                          || luma_fetch_word > $signed({2'b00, luma_last_word})
                          || (luma_fetch_word == $signed({2'b00, luma_last_word}) && 3'(j) > luma_last_byte);
    end
    luma_edge_byte = luma_fetch_word < 10'sd0 ? 3'd0 : luma_last_byte;
    for (int j = 0; j < 4; j++) begin
      chroma_edge_mask[j] = chroma_fetch_word < 10'sd0
                            || chroma_fetch_word > $signed({2'b00, chroma_last_word})
                            || (chroma_fetch_word == $signed({2'b00, chroma_last_word}) && 2'(j) > chroma_last_pair);
    end
    chroma_edge_pair = chroma_fetch_word < 10'sd0 ? 2'd0 : chroma_last_pair;
  end

  logic [2:0] luma_pending [3:1];
  logic [7:0] luma_pending_mask [3:1];
  logic [2:0] luma_pending_byte [3:1];
  logic [2:0] chroma_pending [3:1];
  logic [3:0] chroma_pending_mask [3:1];
  logic [1:0] chroma_pending_pair [3:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_fetching <= 1'b0;
      luma_read <= 1'b0;
      luma_address <= '0;
      luma_word <= '0;
      luma_entry <= '0;
      luma_lead <= '0;
      chroma_read <= 1'b0;
      chroma_address <= '0;
      chroma_word <= '0;
      chroma_entry <= '0;
      chroma_lead <= '0;
      for (int stage = 1; stage <= 3; stage++) begin
        luma_pending[stage] <= '0;
        luma_pending_mask[stage] <= '0;
        luma_pending_byte[stage] <= '0;
        chroma_pending[stage] <= '0;
        chroma_pending_mask[stage] <= '0;
        chroma_pending_pair[stage] <= '0;
      end
    end else begin
      if (line_begin) begin
        line_fetching <= !line_black;
      end else if (produce && final_pixel) begin
        line_fetching <= 1'b0;
      end

      luma_read <= luma_fetch;
      if (luma_fetch) begin
        if (luma_fetch_word < 10'sd0) begin
          luma_address <= '0;
        end else if (luma_fetch_word > $signed({2'b00, luma_last_word})) begin
          luma_address <= luma_last_word;
        end else begin
          luma_address <= luma_fetch_word[7:0];
        end
        luma_word <= luma_fetch_word + 10'sd1;
        luma_entry <= luma_fetch_entry == 2'd2 ? 2'd0 : luma_fetch_entry + 2'd1;
      end else begin
        luma_word <= luma_fetch_word;
        luma_entry <= luma_fetch_entry;
      end
      luma_lead <= luma_fetch_lead + 3'(luma_fetch) - 3'(luma_cross);

      chroma_read <= chroma_fetch;
      if (chroma_fetch) begin
        if (chroma_fetch_word < 10'sd0) begin
          chroma_address <= '0;
        end else if (chroma_fetch_word > $signed({2'b00, chroma_last_word})) begin
          chroma_address <= chroma_last_word;
        end else begin
          chroma_address <= chroma_fetch_word[7:0];
        end
        chroma_word <= chroma_fetch_word + 10'sd1;
        chroma_entry <= chroma_fetch_entry == 2'd2 ? 2'd0 : chroma_fetch_entry + 2'd1;
      end else begin
        chroma_word <= chroma_fetch_word;
        chroma_entry <= chroma_fetch_entry;
      end
      chroma_lead <= chroma_fetch_lead + 3'(chroma_fetch) - 3'(chroma_cross);

      // the slot data returns two edges after the address, for the entry marked here
      for (int entry = 0; entry < 3; entry++) begin
        luma_pending[1][entry] <= luma_fetch && luma_fetch_entry == 2'(entry);
        chroma_pending[1][entry] <= chroma_fetch && chroma_fetch_entry == 2'(entry);
      end
      luma_pending_mask[1] <= luma_edge_mask;
      luma_pending_byte[1] <= luma_edge_byte;
      chroma_pending_mask[1] <= chroma_edge_mask;
      chroma_pending_pair[1] <= chroma_edge_pair;
      for (int stage = 2; stage <= 3; stage++) begin
        luma_pending[stage] <= luma_pending[stage - 1];
        luma_pending_mask[stage] <= luma_pending_mask[stage - 1];
        luma_pending_byte[stage] <= luma_pending_byte[stage - 1];
        chroma_pending[stage] <= chroma_pending[stage - 1];
        chroma_pending_mask[stage] <= chroma_pending_mask[stage - 1];
        chroma_pending_pair[stage] <= chroma_pending_pair[stage - 1];
      end
    end
  end

  // prefetch words, three entries of four rows in each plane
  logic [255:0] luma_buffer [3];
  logic [255:0] chroma_buffer [3];
  logic [255:0] luma_clamped;
  logic [255:0] chroma_clamped;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [63:0] word;
      logic [7:0]  luma_edge;
      logic [15:0] chroma_edge;
      word = luma_rows[i * 64 +: 64];
      luma_edge = word[luma_pending_byte[3] * 8 +: 8];
      for (int j = 0; j < 8; j++) begin
        luma_clamped[i * 64 + j * 8 +: 8] = luma_pending_mask[3][j] ? luma_edge : word[j * 8 +: 8];
      end
      word = chroma_rows[i * 64 +: 64];
      chroma_edge = word[chroma_pending_pair[3] * 16 +: 16];
      for (int j = 0; j < 4; j++) begin
        chroma_clamped[i * 64 + j * 16 +: 16] = chroma_pending_mask[3][j] ? chroma_edge : word[j * 16 +: 16];
      end
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic luma_entry_clk;
    logic chroma_entry_clk;

    scl_clock_gate u_luma_gate (
      .clk         (clk),
      .enable      (luma_pending[3][entry]),
      .test_enable (scan_en),
      .gated_clk   (luma_entry_clk)
    );

    scl_clock_gate u_chroma_gate (
      .clk         (clk),
      .enable      (chroma_pending[3][entry]),
      .test_enable (scan_en),
      .gated_clk   (chroma_entry_clk)
    );

    logic [255:0] luma_held;
    logic [255:0] chroma_held;

    always_ff @(posedge luma_entry_clk) begin
      luma_held <= luma_clamped;
    end

    always_ff @(posedge chroma_entry_clk) begin
      chroma_held <= chroma_clamped;
    end

    assign luma_buffer[entry] = luma_held;
    assign chroma_buffer[entry] = chroma_held;
  end

  // window and the next column to enter it
  logic luma_window_clk;
  logic chroma_window_clk;

  scl_clock_gate u_luma_window_gate (
    .clk         (clk),
    .enable      (luma_window_enable),
    .test_enable (scan_en),
    .gated_clk   (luma_window_clk)
  );

  scl_clock_gate u_chroma_window_gate (
    .clk         (clk),
    .enable      (chroma_window_enable),
    .test_enable (scan_en),
    .gated_clk   (chroma_window_clk)
  );

  logic [1:0]  luma_pointer_entry;
  logic [2:0]  luma_pointer_byte;
  logic [31:0] luma_column;
  logic [1:0]  chroma_pointer_entry;
  logic [1:0]  chroma_pointer_pair;
  logic [63:0] chroma_column;
  logic [1:0]  luma_next_entry;
  logic [1:0]  chroma_next_entry;
  logic [2:0]  luma_next_byte;
  logic [1:0]  chroma_next_pair;

  assign luma_next_entry = luma_pointer_entry == 2'd2 ? 2'd0 : luma_pointer_entry + 2'd1;
  assign chroma_next_entry = chroma_pointer_entry == 2'd2 ? 2'd0 : chroma_pointer_entry + 2'd1;
  assign luma_next_byte = luma_pointer_byte + 3'd1;
  assign chroma_next_pair = chroma_pointer_pair + 2'd1;
  assign luma_cross = luma_shift[0] && luma_pointer_byte == 3'd7;
  assign chroma_cross = chroma_shift[0] && chroma_pointer_pair == 2'd3;

  // entries at the pointers and after them, zero for the unused entry number
  logic [255:0] luma_current;
  logic [255:0] luma_following;
  logic [255:0] chroma_current;
  logic [255:0] chroma_following;

  always_comb begin
    luma_current = '0;
    luma_following = '0;
    chroma_current = '0;
    chroma_following = '0;
    for (int entry = 0; entry < 3; entry++) begin
      if (luma_pointer_entry == 2'(entry)) begin
        luma_current = luma_buffer[entry];
      end
      if (luma_next_entry == 2'(entry)) begin
        luma_following = luma_buffer[entry];
      end
      if (chroma_pointer_entry == 2'(entry)) begin
        chroma_current = chroma_buffer[entry];
      end
      if (chroma_next_entry == 2'(entry)) begin
        chroma_following = chroma_buffer[entry];
      end
    end
  end

  always_ff @(posedge luma_window_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (luma_load[i]) begin
        window_luma[i * 128 +: 128] <= 128'({luma_buffer[2][i * 64 +: 64], luma_buffer[1][i * 64 +: 64],
                                             luma_buffer[0][i * 64 +: 64]} >> (luma_offset * 8));
        luma_column[i * 8 +: 8] <= luma_buffer[2][i * 64 + luma_offset * 8 +: 8];
      end else if (luma_shift[i]) begin
        window_luma[i * 128 +: 128] <= {luma_column[i * 8 +: 8], window_luma[i * 128 + 8 +: 120]};
        if (luma_pointer_byte == 3'd7) begin
          luma_column[i * 8 +: 8] <= luma_following[i * 64 +: 8];
        end else begin
          luma_column[i * 8 +: 8] <= luma_current[i * 64 + luma_next_byte * 8 +: 8];
        end
      end
    end
    if (luma_load[0]) begin
      luma_pointer_entry <= 2'd2;
      luma_pointer_byte <= luma_offset;
    end else if (luma_shift[0]) begin
      if (luma_pointer_byte == 3'd7) begin
        luma_pointer_entry <= luma_next_entry;
      end
      luma_pointer_byte <= luma_next_byte;
    end
  end

  always_ff @(posedge chroma_window_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (chroma_load[i]) begin
        window_chroma[i * 128 +: 128] <= 128'({chroma_buffer[2][i * 64 +: 64], chroma_buffer[1][i * 64 +: 64],
                                               chroma_buffer[0][i * 64 +: 64]} >> (chroma_offset * 16));
        chroma_column[i * 16 +: 16] <= chroma_buffer[2][i * 64 + chroma_offset * 16 +: 16];
      end else if (chroma_shift[i]) begin
        window_chroma[i * 128 +: 128] <= {chroma_column[i * 16 +: 16], window_chroma[i * 128 + 16 +: 112]};
        if (chroma_pointer_pair == 2'd3) begin
          chroma_column[i * 16 +: 16] <= chroma_following[i * 64 +: 16];
        end else begin
          chroma_column[i * 16 +: 16] <= chroma_current[i * 64 + chroma_next_pair * 16 +: 16];
        end
      end
    end
    if (chroma_load[0]) begin
      chroma_pointer_entry <= 2'd2;
      chroma_pointer_pair <= chroma_offset;
    end else if (chroma_shift[0]) begin
      if (chroma_pointer_pair == 2'd3) begin
        chroma_pointer_entry <= chroma_next_entry;
      end
      chroma_pointer_pair <= chroma_next_pair;
    end
  end

endmodule
