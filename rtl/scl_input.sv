module scl_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic        store_start,
  output logic [10:0] store_row,
  output logic        store_write,
  output logic [7:0]  store_address,
  output logic [63:0] store_luma,
  output logic [63:0] store_chroma,
  output logic        store_done,
  output logic        frame_open,
  output logic        frame_close,
  output logic        frame_empty,
  input  logic        slot_free,
  input  logic        output_busy,
  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic [23:0] write_data,
  input  logic        write_error,
  output logic        copy_request,
  output logic        open_request,
  output logic        drop_request,
  input  logic        pending_next,
  input  logic        loading,
  input  logic        loader_last,
  input  logic [10:0] shadow_src_pairs,
  input  logic [10:0] shadow_src_height,
  input  logic [10:0] shadow_origin_y,
  input  logic        shadow_row0_next,
  input  logic        shadow_pair_next,
  input  logic [10:0] pending_src_height,
  input  logic [10:0] pending_out_height,
  input  logic [10:0] pending_origin_y,
  input  logic [15:0] pending_frac_y,
  input  logic [16:0] pending_step_y,
  output logic        err_input
);

  localparam logic [7:0] KERNEL_DATA = 8'h11;

  // port flip-flops
  logic        port_valid;
  logic        port_ready;
  logic [1:0]  port_user;
  logic        port_last;
  logic [31:0] port_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
      port_user <= '0;
      port_last <= 1'b0;
      port_data <= '0;
    end else begin
      port_valid <= s_axis_tvalid;
      port_ready <= s_axis_tready;
      port_user <= s_axis_tuser;
      port_last <= s_axis_tlast;
      port_data <= s_axis_tdata;
    end
  end

  // state of the stream
  logic        dropping;
  logic        in_packet;
  logic        frame_active;
  logic [10:0] width_beats;
  logic [10:0] width_last;
  logic [10:0] width_near;
  logic [10:0] height_last;
  logic [10:0] first_row;
  logic [10:0] last_row;
  logic [10:0] row;
  logic [10:0] beat_count;
  logic [9:0]  pad_count;
  logic        stored_complete;
  logic        close_deferred;
  logic [2:0]  claim_age;
  logic [3:0]  backlog;

  // beats that arrived while the head was held
  logic [1:0]  queue_valid;
  logic [34:0] queue_beat [2];

  // frame and row events on their way to the outputs, and the data of the beats behind them
  logic        event_start [2];
  logic [10:0] event_row [2];
  logic        event_put [2];
  logic [1:0]  event_position [2];
  logic        event_write [2];
  logic [7:0]  event_address [2];
  logic        event_done [2];
  logic        event_open [2];
  logic        event_close [2];
  logic        event_empty [2];
  logic [31:0] beat_data [2];

  // last stored row of the frame, from its pending bank; rows up to two below the first stored row
  // need no last row, so these three stages finish long before it is used
  logic [10:0] lines_before;
  logic [16:0] line_step;
  logic [27:0] lines_span;
  logic        fraction_carry;
  logic [13:0] bottom_row;

  assign fraction_carry = lines_span[15:0] > ~pending_frac_y;
  assign bottom_row = {3'd0, pending_origin_y} + {2'd0, lines_span[27:16]} + 14'(fraction_carry) + 14'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_before <= '0;
      line_step <= '0;
      lines_span <= '0;
      last_row <= '0;
    end else begin
      lines_before <= pending_out_height - 11'd1;
      line_step <= pending_step_y;
      lines_span <= 28'(lines_before) * 28'(line_step);
      last_row <= bottom_row < {3'd0, pending_src_height} ? bottom_row[10:0] : pending_src_height - 11'd1;
    end
  end

  function automatic logic row_stored(input logic [11:0] number, input logic [10:0] first, input logic [10:0] last);
    return number >= {1'b0, first} && (number <= {1'b0, first} + 12'd2 || number <= {1'b0, last});
  endfunction

  // the beat count saturates at the width, so equal compares against limits registered at open suffice
  logic        stored_now;
  logic        stored_after;
  logic        stored_after2;
  logic        row_last;
  logic        rows_after2;
  logic        beat_at_last;
  logic        beat_past;
  logic        beat_near;
  logic        slot_ready;
  logic [10:0] row_plus;
  logic [10:0] beat_plus;
  logic [9:0]  pads_left;

  assign stored_now = row_stored({1'b0, row}, first_row, last_row);
  assign stored_after = row_stored({1'b0, row} + 12'd1, first_row, last_row);
  assign stored_after2 = row_stored({1'b0, row} + 12'd2, first_row, last_row);
  assign row_last = row == height_last;
  assign rows_after2 = {1'b0, row} + 12'd1 < {1'b0, height_last};
  assign beat_at_last = beat_count == width_last;
  assign beat_past = beat_count == width_beats;
  assign beat_near = beat_count == width_near || beat_at_last || beat_past;
  assign slot_ready = slot_free && claim_age == '0;
  assign row_plus = row + 11'd1;
  assign beat_plus = beat_count + 11'd1;
  assign pads_left = 10'(width_last - beat_count);

  // frame that the next first beat opens
  logic [10:0] open_width;
  logic [10:0] open_first_row;
  logic        open_stored0;
  logic        open_stored1;
  logic        open_stored2;

  assign open_width = shadow_src_pairs;
  assign open_first_row = shadow_origin_y == '0 ? '0
                          : shadow_origin_y - 11'd1 < shadow_src_height ? shadow_origin_y - 11'd1
                          : shadow_src_height - 11'd1;
  assign open_stored0 = open_first_row == 11'd0;
  assign open_stored1 = open_first_row <= 11'd1;
  assign open_stored2 = open_first_row <= 11'd2;

  // head of the stream: padding, then held beats, then the port
  logic        port_accepted;
  logic        padding;
  logic        head_queued;
  logic        head_fresh;
  logic        head_valid;
  logic [1:0]  head_user;
  logic        head_last;
  logic [31:0] head_data;

  assign port_accepted = port_valid && port_ready;
  assign padding = pad_count != '0;
  assign head_queued = !padding && queue_valid[0];
  assign head_fresh = !padding && !queue_valid[0] && port_accepted;
  assign head_valid = head_queued || head_fresh;
  assign head_user = queue_valid[0] ? queue_beat[0][34:33] : port_user;
  assign head_last = queue_valid[0] ? queue_beat[0][32] : port_last;
  assign head_data = queue_valid[0] ? queue_beat[0][31:0] : port_data;

  // beat kinds
  logic skip;
  logic is_write;
  logic is_first;
  logic is_pixel;
  logic close_now;
  logic close_empty;
  logic open_now;
  logic kernel_wait;

  assign skip = dropping && !head_user[0];
  assign is_write = head_valid && !skip && head_user[1];
  assign is_first = head_valid && !skip && head_user == 2'b01;
  assign is_pixel = head_valid && !skip && head_user == 2'b00;

  // pending bank once the frame events already in the pipeline have reached it
  logic pending_ahead;

  assign pending_ahead = event_open[0] || (pending_next && !(event_close[0] && event_empty[0]));
  assign close_now = head_valid && !skip && head_user[0] && frame_active;
  assign close_empty = close_now && !stored_complete;
  assign open_now = is_first && !(pending_ahead && !close_empty);
  assign kernel_wait = head_data[31:24] == KERNEL_DATA && (pending_ahead || output_busy);

  // pixel of the open frame, or of the frame that this first beat opens
  logic        pixel_head;
  logic        row_start;
  logic        use_stored;
  logic        use_at_last;
  logic        use_past;
  logic        use_row_last;
  logic [10:0] use_beat;
  logic [10:0] use_row_number;
  logic        need_slot;
  logic        pixel_go;

  assign pixel_head = open_now || (is_pixel && frame_active);
  assign use_beat = open_now ? '0 : beat_count;
  assign use_row_number = open_now ? '0 : row;
  assign use_stored = open_now ? open_stored0 : stored_now;
  assign use_at_last = open_now ? open_width == 11'd1 : beat_at_last;
  assign use_past = open_now ? 1'b0 : beat_past;
  assign use_row_last = open_now ? shadow_src_height == 11'd1 : row_last;
  assign row_start = use_beat == '0;
  assign need_slot = row_start && use_stored;
  assign pixel_go = pixel_head && !(need_slot && !slot_ready);

  // what the head does this cycle
  logic        consume;
  logic        keep_opened;
  logic        claim_now;
  logic        put_now;
  logic [1:0]  put_position;
  logic [7:0]  put_address;
  logic        word_now;
  logic        row_end;
  logic        end_stored;
  logic        end_last;
  logic        normal_close;
  logic        stray_last;
  logic        short_row;
  logic        long_row;
  logic        partial_row;
  logic [2:0]  errors;

  assign consume = head_valid && (skip || (is_write && !kernel_wait) || pixel_go || (is_pixel && !frame_active));
  assign keep_opened = open_now && !pixel_go;
  assign claim_now = pixel_go && need_slot;
  assign stray_last = is_pixel && !frame_active && head_last;
  assign short_row = pixel_go && head_last && !use_past && !use_at_last;
  assign long_row = pixel_go && head_last && use_past;
  assign partial_row = close_now && head_user == 2'b01 && beat_count != '0;
  assign write_valid = is_write && !kernel_wait;
  assign write_address = head_data[31:24];
  assign write_data = head_data[23:0];

  always_comb begin
    put_now = 1'b0;
    put_position = use_beat[1:0];
    put_address = use_beat[9:2];
    word_now = 1'b0;
    row_end = 1'b0;
    end_stored = use_stored;
    end_last = use_row_last;
    if (padding) begin
      put_now = stored_now;
      put_position = beat_count[1:0];
      put_address = beat_count[9:2];
      word_now = stored_now && (beat_count[1:0] == 2'd3 || beat_at_last);
      row_end = pad_count == 10'd1;
      end_stored = stored_now;
      end_last = row_last;
    end else if (pixel_go) begin
      put_now = use_stored && !use_past;
      word_now = put_now && (use_beat[1:0] == 2'd3 || use_at_last);
      row_end = head_last && (use_past || use_at_last);
    end
  end

  assign normal_close = row_end && end_last;
  assign errors = 3'(close_empty) + 3'(partial_row) + 3'(write_valid && write_error) + 3'(stray_last)
                  + 3'(short_row) + 3'(long_row);

  // next state
  logic        dropping_next;
  logic        packet_next;
  logic        active_next;
  logic [10:0] row_next;
  logic [10:0] beat_next;
  logic [9:0]  pad_next;
  logic        complete_next;
  logic [3:0]  backlog_next;

  always_comb begin
    dropping_next = dropping;
    packet_next = in_packet;
    active_next = frame_active;
    row_next = row;
    beat_next = beat_count;
    pad_next = pad_count;
    complete_next = stored_complete;

    if (head_valid && !skip) begin
      dropping_next = 1'b0;
    end
    if (consume && !skip) begin
      packet_next = head_user[1] && !head_last;
    end

    if (close_now) begin
      active_next = 1'b0;
      beat_next = '0;
    end
    if (open_now) begin
      active_next = 1'b1;
      row_next = '0;
      beat_next = '0;
      complete_next = 1'b0;
    end

    if (padding) begin
      beat_next = beat_plus;
      pad_next = pad_count - 10'd1;
    end else if (pixel_go) begin
      beat_next = open_now ? 11'd1 : use_past ? beat_count : beat_plus;
      if (short_row) begin
        pad_next = open_now ? 10'(open_width - 11'd1) : pads_left;
      end
    end

    if (row_end) begin
      row_next = open_now ? 11'd1 : row_plus;
      beat_next = '0;
      complete_next = (stored_complete && !open_now) || end_stored;
      if (end_last) begin
        active_next = 1'b0;
      end
    end

    backlog_next = backlog + 4'(errors) - 4'(backlog != '0);
  end

  // look-ahead for the ready flag
  logic slot_ready_next;
  logic row_start_next;
  logic stored_row_next;
  logic stored_after_next;
  logic more_after_next;
  logic near_end_next;
  logic ends_row;
  logic claims_row;
  logic at_boundary;
  logic pending_after;
  logic hold_row_end;
  logic hold_first;
  logic no_slot;
  logic queue_busy_next;
  logic ready_next;

  assign slot_ready_next = slot_ready && !claim_now;
  assign row_start_next = active_next && beat_next == '0 && pad_next == '0;

  always_comb begin
    if (open_now) begin
      stored_row_next = row_end ? open_stored1 : open_stored0;
      stored_after_next = row_end ? open_stored2 : open_stored1;
      more_after_next = row_end ? shadow_src_height > 11'd2 : shadow_src_height > 11'd1;
      near_end_next = row_end || !pixel_go ? open_width == 11'd1 : open_width <= 11'd2;
    end else if (row_end) begin
      stored_row_next = stored_after;
      stored_after_next = stored_after2;
      more_after_next = rows_after2;
      near_end_next = width_last == '0;
    end else begin
      stored_row_next = stored_now;
      stored_after_next = stored_after;
      more_after_next = !row_last;
      near_end_next = (padding || pixel_go) && !beat_past ? beat_near : beat_at_last || beat_past;
    end
  end

  // the beat now at the pins is unseen until the next cycle, so the flag drops after it whenever it
  // could end a row whose successor has no slot, or be a first beat that cannot open
  assign ends_row = active_next && pad_next == '0 && near_end_next;
  assign claims_row = row_start_next && stored_row_next;
  assign hold_row_end = ends_row && more_after_next && stored_after_next && (!slot_ready_next || claims_row);
  assign at_boundary = (!active_next && !packet_next) || row_start_next;
  assign pending_after = open_now || (pending_ahead && !close_empty);
  assign hold_first = at_boundary
                      && ((pending_after && !(active_next && !complete_next)) || shadow_pair_next
                          || (shadow_row0_next && !slot_ready_next));
  assign no_slot = row_start_next && stored_row_next && !slot_ready_next;
  assign ready_next = (!loading || loader_last) && !queue_busy_next && pad_next == '0 && !no_slot
                      && !(s_axis_tready && (hold_row_end || hold_first)) && backlog_next < 4'd2;

  // held beats
  logic        push;
  logic        pop;
  logic [34:0] port_beat;
  logic [34:0] kept_beat;
  logic [1:0]  queue_valid_next;

  assign pop = consume && head_queued;
  assign push = port_accepted && !(head_fresh && consume);
  assign port_beat = {port_user, port_last, port_data};
  assign kept_beat = {keep_opened ? 2'b00 : head_user, head_last, head_data};

  always_comb begin
    queue_valid_next = queue_valid;
    if (pop) begin
      queue_valid_next = {1'b0, queue_valid[1]};
    end
    if (push) begin
      if (!queue_valid_next[0]) begin
        queue_valid_next[0] = 1'b1;
      end else begin
        queue_valid_next[1] = 1'b1;
      end
    end
  end

  assign queue_busy_next = queue_valid_next[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_beat[0] <= '0;
      queue_beat[1] <= '0;
    end else begin
      queue_valid <= queue_valid_next;
      if (pop) begin
        queue_beat[0] <= queue_valid[1] ? queue_beat[1] : port_beat;
        queue_beat[1] <= port_beat;
      end else if (push && !queue_valid[0]) begin
        queue_beat[0] <= head_fresh ? kept_beat : port_beat;
      end else if (push) begin
        queue_beat[1] <= port_beat;
      end
      if (head_queued && keep_opened) begin
        queue_beat[0] <= kept_beat;
      end
    end
  end

  // stream state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      in_packet <= 1'b0;
      frame_active <= 1'b0;
      width_beats <= '0;
      width_last <= '0;
      width_near <= '0;
      height_last <= '0;
      first_row <= '0;
      row <= '0;
      beat_count <= '0;
      pad_count <= '0;
      stored_complete <= 1'b0;
      close_deferred <= 1'b0;
      claim_age <= '0;
      backlog <= '0;
      s_axis_tready <= 1'b0;
      err_input <= 1'b0;
    end else begin
      dropping <= dropping_next;
      in_packet <= packet_next;
      frame_active <= active_next;
      if (open_now) begin
        width_beats <= open_width;
        width_last <= open_width - 11'd1;
        width_near <= open_width - 11'd2;
        height_last <= shadow_src_height - 11'd1;
        first_row <= open_first_row;
      end
      row <= row_next;
      beat_count <= beat_next;
      pad_count <= pad_next;
      stored_complete <= complete_next;
      close_deferred <= normal_close && open_now;
      if (claim_now) begin
        claim_age <= 3'd4;
      end else if (claim_age != '0) begin
        claim_age <= claim_age - 3'd1;
      end
      backlog <= backlog_next;
      s_axis_tready <= ready_next;
      err_input <= backlog != '0;
    end
  end

  // events, three edges after the beat's acceptance edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        event_start[stage] <= 1'b0;
        event_row[stage] <= '0;
        event_put[stage] <= 1'b0;
        event_position[stage] <= '0;
        event_write[stage] <= 1'b0;
        event_address[stage] <= '0;
        event_done[stage] <= 1'b0;
        event_open[stage] <= 1'b0;
        event_close[stage] <= 1'b0;
        event_empty[stage] <= 1'b0;
      end
    end else begin
      event_start[0] <= claim_now;
      event_row[0] <= use_row_number;
      event_put[0] <= put_now;
      event_position[0] <= put_position;
      event_write[0] <= word_now;
      event_address[0] <= put_address;
      event_done[0] <= row_end && end_stored;
      event_open[0] <= open_now;
      // a frame that opens and ends on one beat closes a cycle later, after its own open
      event_close[0] <= close_now || (normal_close && !open_now) || close_deferred;
      event_empty[0] <= close_empty;
      event_start[1] <= event_start[0];
      event_row[1] <= event_row[0];
      event_put[1] <= event_put[0];
      event_position[1] <= event_position[0];
      event_write[1] <= event_write[0];
      event_address[1] <= event_address[0];
      event_done[1] <= event_done[0];
      event_open[1] <= event_open[0];
      event_close[1] <= event_close[0];
      event_empty[1] <= event_empty[0];
    end
  end

  // the bank is copied a cycle ahead, before a packet behind the first beat can change the shadow
  assign copy_request = event_open[0];
  assign open_request = event_open[1];
  assign drop_request = event_close[1] && event_empty[1];

  // padding repeats the last pair, which stays in the first data stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data[0] <= '0;
      beat_data[1] <= '0;
    end else begin
      if (pixel_go) begin
        beat_data[0] <= head_data;
      end
      if (event_put[0]) begin
        beat_data[1] <= beat_data[0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_start <= 1'b0;
      store_row <= '0;
      store_write <= 1'b0;
      store_address <= '0;
      store_done <= 1'b0;
      frame_open <= 1'b0;
      frame_close <= 1'b0;
      frame_empty <= 1'b0;
    end else begin
      store_start <= event_start[1];
      store_row <= event_row[1];
      store_write <= event_write[1];
      store_address <= event_address[1];
      store_done <= event_done[1];
      frame_open <= event_open[1];
      frame_close <= event_close[1];
      frame_empty <= event_empty[1];
    end
  end

  // unpacker, one gated group per pair of the word, open in reset like the configuration banks
  logic [3:0] group_clock;

  for (genvar group = 0; group < 4; group++) begin : g_group
    scl_clock_gate u_gate (
      .clk         (clk),
      .enable      ((event_put[1] && event_position[1] == 2'(group)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clock[group])
    );

    logic [15:0] luma_pair;
    logic [15:0] chroma_pair;

    always_ff @(posedge group_clock[group] or negedge rst_n) begin
      if (!rst_n) begin
        luma_pair <= '0;
        chroma_pair <= '0;
      end else begin
        luma_pair <= {beat_data[1][23:16], beat_data[1][7:0]};
        chroma_pair <= {beat_data[1][31:24], beat_data[1][15:8]};
      end
    end

    assign store_luma[group * 16 +: 16] = luma_pair;
    assign store_chroma[group * 16 +: 16] = chroma_pair;
  end

endmodule
