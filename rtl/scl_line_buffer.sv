module scl_line_buffer #(
  parameter int LATENCY     = 20,
  parameter int BEGIN_DELAY = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         line_start,
  input  logic         store_start,
  input  logic [10:0]  store_row,
  input  logic         store_write,
  input  logic [7:0]   store_address,
  input  logic [63:0]  store_luma,
  input  logic [63:0]  store_chroma,
  input  logic         store_done,
  input  logic         frame_open,
  input  logic         frame_close,
  input  logic         frame_empty,
  output logic         slot_free,
  output logic         frame_take,
  output logic         output_busy,
  input  logic         pending_full,
  input  logic [10:0]  pending_src_height,
  input  logic [10:0]  pending_origin_y,
  input  logic [15:0]  pending_frac_y,
  input  logic [10:0]  out_src_height,
  input  logic [10:0]  out_out_width,
  input  logic [10:0]  out_out_height,
  input  logic [16:0]  out_step_y,
  output logic         line_begin,
  output logic         line_black,
  output logic         line_frame,
  input  logic         luma_read,
  input  logic [7:0]   luma_address,
  input  logic         chroma_read,
  input  logic [7:0]   chroma_address,
  output logic [255:0] luma_rows,
  output logic [255:0] chroma_rows,
  output logic         line_prepare,
  output logic [5:0]   line_phase_y,
  output logic         err_strobe
);

  localparam int SLOTS = 5;
  localparam int INPUT = 0;
  localparam int OUTPUT = 1;

  // strobe detection and gap measurement
  logic        line_start_previous;
  logic        strobe;
  logic [19:0] gap_count;
  logic [21:0] gap_before_triple;
  logic [1:0]  strobes_seen;
  logic        frame_start;

  assign strobe = line_start && !line_start_previous;
  assign frame_start = strobes_seen == 2'd2 && {1'b0, gap_count, 1'b0} > gap_before_triple;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start_previous <= 1'b0;
      gap_count <= '0;
      gap_before_triple <= '0;
      strobes_seen <= '0;
    end else begin
      line_start_previous <= line_start;
      if (strobe) begin
        gap_count <= 20'd1;
        gap_before_triple <= {2'b00, gap_count} + {1'b0, gap_count, 1'b0};
        if (strobes_seen != 2'd2) begin
          strobes_seen <= strobes_seen + 2'd1;
        end
      end else if (gap_count != '1) begin
        gap_count <= gap_count + 20'd1;
      end
    end
  end

  // strobe decision
  logic [11:0] busy_count;
  logic        busy;
  logic        accept;
  logic        frame_active;
  logic        frame_ready;
  logic [10:0] line_count;
  logic        more_lines;
  logic        send;
  logic        take;
  logic        line_end;

  assign busy = busy_count != '0;
  assign accept = strobe && !busy;
  assign send = accept && (frame_start || (frame_active && more_lines));
  assign line_end = busy_count == 12'd1;

  logic        sent_s1;
  logic        first_s1;
  logic        sent_s2;
  logic        first_s2;
  logic        sent_s3;

  // pending_full follows a first beat three edges after its acceptance
  assign take = first_s1 && pending_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_strobe <= 1'b0;
      frame_take <= 1'b0;
      sent_s1 <= 1'b0;
      first_s1 <= 1'b0;
      sent_s2 <= 1'b0;
      first_s2 <= 1'b0;
      busy_count <= '0;
      frame_active <= 1'b0;
      frame_ready <= 1'b0;
      line_count <= '0;
      more_lines <= 1'b0;
    end else begin
      err_strobe <= strobe && busy;
      frame_take <= first_s1;
      sent_s1 <= send;
      first_s1 <= accept && frame_start;
      sent_s2 <= sent_s1;
      first_s2 <= first_s1;

      // the width of a new frame is known only once the bank has been copied
      if (send) begin
        busy_count <= 12'd4;
      end else if (sent_s3) begin
        busy_count <= 12'(LATENCY - 3) + {1'b0, out_out_width};
      end else if (busy) begin
        busy_count <= busy_count - 12'd1;
      end

      if (first_s1) begin
        frame_ready <= pending_full;
      end

      if (accept && frame_start) begin
        frame_active <= 1'b1;
        line_count <= 11'd1;
      end else if (send) begin
        line_count <= line_count + 11'd1;
      end else if (line_end && !more_lines) begin
        frame_active <= 1'b0;
      end
      more_lines <= line_count < out_out_height;
    end
  end

  assign output_busy = frame_active;

  // frame roles and slot table
  logic              input_taken;
  logic [1:0]        role_closed;
  logic [1:0]        role_discarded;
  logic [1:0]        role_done;
  logic [10:0]       role_last [2];
  logic [SLOTS-1:0]  slot_valid;
  logic [SLOTS-1:0]  slot_owner;
  logic [SLOTS-1:0]  slot_complete;
  logic [SLOTS-1:0]  slot_writing;
  logic [10:0]       slot_row [SLOTS];
  logic [2:0]        write_index;
  logic              write_claimed;
  logic [11:0]       row_position;
  logic [15:0]       frac_position;

  logic              taken_next;
  logic [1:0]        closed_next;
  logic [1:0]        discarded_next;
  logic [1:0]        done_next;
  logic [10:0]       last_next [2];
  logic              done_role;
  logic [10:0]       done_row;
  logic              input_role;
  logic              output_dead;
  logic              drop;
  logic              claim;
  logic [2:0]        free_index;
  logic              free_any;

  assign output_dead = !frame_active || !frame_ready || role_discarded[OUTPUT];
  assign drop = input_taken && !frame_open && output_dead;
  assign input_role = input_taken;

  always_comb begin
    free_index = 3'd0;
    free_any = 1'b0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!slot_valid[k]) begin
        free_index = 3'(k);
        free_any = 1'b1;
      end
    end
  end

  assign claim = store_start && !drop && free_any;

  // role and row of the slot being written, zero for an unused slot number
  always_comb begin
    done_role = 1'b0;
    done_row = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (write_index == 3'(k)) begin
        done_role = slot_owner[k];
        done_row = slot_row[k];
      end
    end
  end

  // events in order: row done, close, open, take
  always_comb begin
    taken_next = input_taken;
    closed_next = role_closed;
    discarded_next = role_discarded;
    done_next = role_done;
    last_next = role_last;

    if (store_done && write_claimed && !store_start) begin
      done_next[done_role] = 1'b1;
      last_next[done_role] = done_row;
    end

    if (frame_close) begin
      closed_next[input_role] = 1'b1;
      if (frame_empty) begin
        discarded_next[input_role] = 1'b1;
      end
    end

    if (frame_open) begin
      taken_next = 1'b0;
      closed_next[INPUT] = 1'b0;
      discarded_next[INPUT] = 1'b0;
      done_next[INPUT] = 1'b0;
      last_next[INPUT] = '0;
    end

    if (take) begin
      taken_next = 1'b1;
      closed_next[OUTPUT] = closed_next[INPUT];
      discarded_next[OUTPUT] = discarded_next[INPUT];
      done_next[OUTPUT] = done_next[INPUT];
      last_next[OUTPUT] = last_next[INPUT];
    end

    // a one-beat row starts and ends in the same cycle
    if (store_done && claim) begin
      done_next[taken_next] = 1'b1;
      last_next[taken_next] = store_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_taken <= 1'b0;
      role_closed <= '0;
      role_discarded <= '0;
      role_done <= '0;
      role_last[0] <= '0;
      role_last[1] <= '0;
    end else begin
      input_taken <= taken_next;
      role_closed <= closed_next;
      role_discarded <= discarded_next;
      role_done <= done_next;
      role_last <= last_next;
    end
  end

  // Slots are released at the end of a line for rows below the next line, except the last
  // complete row, and all at once when their frame dies or another frame is taken.
  logic [SLOTS-1:0] release_slot;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      release_slot[k] = slot_valid[k] && slot_owner[k] && !slot_writing[k]
                        && ((line_end && slot_complete[k] && {1'b0, slot_row[k]} + 12'd1 < row_position
                             && slot_row[k] != role_last[OUTPUT])
                            || output_dead
                            || take);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_owner <= '0;
      slot_complete <= '0;
      slot_writing <= '0;
      write_index <= '0;
      write_claimed <= 1'b0;
      slot_free <= 1'b0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (release_slot[k]) begin
          slot_valid[k] <= 1'b0;
        end
        if (take && !slot_owner[k]) begin
          slot_owner[k] <= 1'b1;
        end
      end

      // a frame that closes inside a row leaves that row unfinished
      if (store_done && write_claimed && !store_start) begin
        slot_complete[write_index] <= 1'b1;
        slot_writing[write_index] <= 1'b0;
        write_claimed <= 1'b0;
      end else if (frame_close && write_claimed) begin
        slot_valid[write_index] <= 1'b0;
        slot_writing[write_index] <= 1'b0;
        write_claimed <= 1'b0;
      end

      if (claim) begin
        slot_valid[free_index] <= 1'b1;
        slot_owner[free_index] <= taken_next;
        slot_complete[free_index] <= store_done;
        slot_writing[free_index] <= !store_done;
        write_index <= free_index;
        write_claimed <= !store_done;
      end

      slot_free <= !(&slot_valid) || drop;
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      slot_row[free_index] <= store_row;
    end
  end

  // state of the output frame as the strobe found it
  logic        snap_closed;
  logic        snap_discarded;
  logic        snap_done;
  logic [10:0] snap_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_closed <= 1'b0;
      snap_discarded <= 1'b0;
      snap_done <= 1'b0;
      snap_last <= '0;
    end else if (sent_s1) begin
      snap_closed <= closed_next[OUTPUT];
      snap_discarded <= discarded_next[OUTPUT];
      snap_done <= done_next[OUTPUT];
      snap_last <= last_next[OUTPUT];
    end
  end

  // line geometry
  logic [11:0]        line_row;
  logic [15:0]        line_fraction;
  logic [10:0]        row_limit;
  logic signed [12:0] row_top;
  logic [10:0]        window_row_next [4];
  logic [12:0]        needed_sum;
  logic [10:0]        needed_next;

  // Line 0 reads the pending bank, which the take left in place and which the output bank
  // copies only at this edge.
  logic [10:0] line_height;

  assign line_height = first_s2 ? pending_src_height : out_src_height;
  assign line_row = first_s2 ? {1'b0, pending_origin_y} : row_position;
  assign line_fraction = first_s2 ? pending_frac_y : frac_position;
  assign row_limit = snap_closed ? snap_last : line_height - 11'd1;
  assign row_top = $signed({1'b0, line_row}) - 13'sd1;
  assign needed_sum = {1'b0, line_row} + 13'd2;
  assign needed_next = needed_sum > {2'b00, line_height} - 13'd1 ? line_height - 11'd1 : needed_sum[10:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [13:0] row;
      row = 14'(row_top) + 14'(i);
      if (row < 14'sd0) begin
        window_row_next[i] = '0;
      end else if (row > $signed({3'b000, row_limit})) begin
        window_row_next[i] = row_limit;
      end else begin
        window_row_next[i] = row[10:0];
      end
    end
  end

  logic        first_s3;
  logic        ready_s3;
  logic [10:0] window_row [4];
  logic [10:0] needed_row;
  logic [11:0] row_s3;
  logic [15:0] fraction_s3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_s3 <= 1'b0;
      first_s3 <= 1'b0;
      ready_s3 <= 1'b0;
      needed_row <= '0;
      row_s3 <= '0;
      fraction_s3 <= '0;
      for (int i = 0; i < 4; i++) begin
        window_row[i] <= '0;
      end
    end else begin
      sent_s3 <= sent_s2;
      first_s3 <= first_s2;
      if (sent_s2) begin
        ready_s3 <= frame_ready && !snap_discarded;
        needed_row <= needed_next;
        row_s3 <= line_row;
        fraction_s3 <= line_fraction;
        window_row <= window_row_next;
      end
    end
  end

  // vertical accumulator, one row at most per line
  logic [16:0] vertical_sum;

  assign vertical_sum = {1'b0, fraction_s3} + out_step_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_position <= '0;
      frac_position <= '0;
    end else if (sent_s3) begin
      row_position <= row_s3 + 12'(vertical_sum[16]);
      frac_position <= vertical_sum[15:0];
    end
  end

  // image or black, and the slot of each window row
  logic       image;
  logic [2:0] row_slot_next [4];

  assign image = ready_s3 && (snap_closed || (snap_done && needed_row <= snap_last));

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_slot_next[i] = 3'd0;
      for (int k = SLOTS - 1; k >= 0; k--) begin
        if (slot_valid[k] && slot_owner[k] && slot_complete[k] && slot_row[k] == window_row[i]) begin
          row_slot_next[i] = 3'(k);
        end
      end
    end
  end

  logic [2:0]       row_slot [4];
  logic [SLOTS-1:0] read_select;
  logic             begin_s4;
  logic             image_s4;
  logic             first_s4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begin_s4 <= 1'b0;
      image_s4 <= 1'b0;
      first_s4 <= 1'b0;
      read_select <= '0;
      line_prepare <= 1'b0;
      line_phase_y <= '0;
      for (int i = 0; i < 4; i++) begin
        row_slot[i] <= '0;
      end
    end else begin
      begin_s4 <= sent_s3;
      if (sent_s3) begin
        image_s4 <= image;
        first_s4 <= first_s3;
        row_slot <= row_slot_next;
        for (int k = 0; k < SLOTS; k++) begin
          read_select[k] <= image && (row_slot_next[0] == 3'(k) || row_slot_next[1] == 3'(k)
                                      || row_slot_next[2] == 3'(k) || row_slot_next[3] == 3'(k));
        end
      end

      // black lines never read the kernel tables
      line_prepare <= begin_s4 && image_s4;
      if (begin_s4) begin
        line_phase_y <= fraction_s3[15:10];
      end
    end
  end

  // line start towards the window, delayed to meet the fixed latency
  logic [BEGIN_DELAY:0] begin_delay;
  logic [BEGIN_DELAY:0] black_delay;
  logic [BEGIN_DELAY:0] frame_delay;

  assign begin_delay[0] = begin_s4;
  assign black_delay[0] = !image_s4;
  assign frame_delay[0] = first_s4;

  for (genvar stage = 1; stage <= BEGIN_DELAY; stage++) begin : g_begin_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        begin_delay[stage] <= 1'b0;
        black_delay[stage] <= 1'b0;
        frame_delay[stage] <= 1'b0;
      end else begin
        begin_delay[stage] <= begin_delay[stage - 1];
        black_delay[stage] <= black_delay[stage - 1];
        frame_delay[stage] <= frame_delay[stage - 1];
      end
    end
  end

  assign line_begin = begin_delay[BEGIN_DELAY];
  assign line_black = black_delay[BEGIN_DELAY];
  assign line_frame = frame_delay[BEGIN_DELAY];

  // Slot ports: the slot being written takes the input side's port. A row that starts and ends
  // on one beat writes together with its start, and a dropped one writes into a free slot.
  logic [SLOTS-1:0] write_select;
  logic [SLOTS-1:0] luma_enable;
  logic [SLOTS-1:0] chroma_enable;
  logic [SLOTS-1:0] slot_write;
  logic [7:0]       luma_port_address [SLOTS];
  logic [7:0]       chroma_port_address [SLOTS];
  logic [63:0]      luma_data [SLOTS];
  logic [63:0]      chroma_data [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      write_select[k] = slot_writing[k] || (store_start && free_any && free_index == 3'(k));
      slot_write[k] = write_select[k] && store_write;
      luma_enable[k] = write_select[k] ? store_write : read_select[k] && luma_read;
      chroma_enable[k] = write_select[k] ? store_write : read_select[k] && chroma_read;
      luma_port_address[k] = write_select[k] ? store_address : luma_address;
      chroma_port_address[k] = write_select[k] ? store_address : chroma_address;
    end
  end

  scl_sram_256x64 u_luma_slot0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (luma_enable[0]),
    .write      (slot_write[0]),
    .address    (luma_port_address[0]),
    .write_data (store_luma),
    .read_data  (luma_data[0])
  );

  scl_sram_256x64 u_luma_slot1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (luma_enable[1]),
    .write      (slot_write[1]),
    .address    (luma_port_address[1]),
    .write_data (store_luma),
    .read_data  (luma_data[1])
  );

  scl_sram_256x64 u_luma_slot2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (luma_enable[2]),
    .write      (slot_write[2]),
    .address    (luma_port_address[2]),
    .write_data (store_luma),
    .read_data  (luma_data[2])
  );

  scl_sram_256x64 u_luma_slot3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (luma_enable[3]),
    .write      (slot_write[3]),
    .address    (luma_port_address[3]),
    .write_data (store_luma),
    .read_data  (luma_data[3])
  );

  scl_sram_256x64 u_luma_slot4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (luma_enable[4]),
    .write      (slot_write[4]),
    .address    (luma_port_address[4]),
    .write_data (store_luma),
    .read_data  (luma_data[4])
  );

  scl_sram_256x64 u_chroma_slot0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (chroma_enable[0]),
    .write      (slot_write[0]),
    .address    (chroma_port_address[0]),
    .write_data (store_chroma),
    .read_data  (chroma_data[0])
  );

  scl_sram_256x64 u_chroma_slot1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (chroma_enable[1]),
    .write      (slot_write[1]),
    .address    (chroma_port_address[1]),
    .write_data (store_chroma),
    .read_data  (chroma_data[1])
  );

  scl_sram_256x64 u_chroma_slot2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (chroma_enable[2]),
    .write      (slot_write[2]),
    .address    (chroma_port_address[2]),
    .write_data (store_chroma),
    .read_data  (chroma_data[2])
  );

  scl_sram_256x64 u_chroma_slot3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (chroma_enable[3]),
    .write      (slot_write[3]),
    .address    (chroma_port_address[3]),
    .write_data (store_chroma),
    .read_data  (chroma_data[3])
  );

  scl_sram_256x64 u_chroma_slot4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (chroma_enable[4]),
    .write      (slot_write[4]),
    .address    (chroma_port_address[4]),
    .write_data (store_chroma),
    .read_data  (chroma_data[4])
  );

  // Read data by window row. The loop over the slots reads an unused slot number as zero rather
  // than past the end of the array, where synthesis may give any value.
  always_comb begin
    luma_rows = '0;
    chroma_rows = '0;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (row_slot[i] == 3'(k)) begin
          luma_rows[i * 64 +: 64] = luma_data[k];
          chroma_rows[i * 64 +: 64] = chroma_data[k];
        end
      end
    end
  end

endmodule
