`timescale 1ns/1ps

module oneida_scl_tb;

  localparam int WATCHDOG_FRAME_STARTS = 3;
  localparam int LATENCY_LIMIT = 24;
  localparam int LATENCY_WAIT = 2 * LATENCY_LIMIT;
  localparam int LINE_LIMIT = 2400;
  localparam int GAP_LIMIT = (1 << 20) - 1;
  localparam int REPORT_LIMIT = 8;
  localparam int RESET_LEAD = 6;
  localparam int LOADER_CYCLES = 256;
  localparam int SLOTS = 5;
  localparam int INPUT_ERROR_WINDOW = 8;
  localparam logic [15:0] BLACK = 16'h8010;

  localparam byte KIND_BEAT = "B";
  localparam byte KIND_IDLE = "I";
  localparam byte KIND_AT = "A";
  localparam byte KIND_RESET = "R";
  localparam byte KIND_STALLS = "V";

  localparam int LINE_IMAGE = 0;
  localparam int LINE_BLACK = 1;
  localparam int LINE_EITHER = 2;

  // ports
  logic        vclk = 1'b0;
  logic        vrst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        vtg_line_start = 1'b0;
  logic        err_underrun;
  logic        err_strobe;
  logic        err_input;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  oneida_scl dut (
    .vclk           (vclk),
    .vrst_n         (vrst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .vtg_line_start (vtg_line_start),
    .err_underrun   (err_underrun),
    .err_strobe     (err_strobe),
    .err_input      (err_input),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // case contents
  typedef struct packed {
    byte         kind;
    logic [1:0]  tuser;
    logic        tlast;
    logic [31:0] data;
    int          first;
    int          second;
  } dma_item_t;

  typedef struct packed {
    int discarded;
    int width;
    int height;
    int src_height;
    int origin_y;
    int frac_y;
    int step_y;
    int r_lo;
    int r_hi;
    int base;
    int pixels;
  } frame_t;

  typedef struct packed {
    int          cycle;
    logic [1:0]  tuser;
    logic        tlast;
    logic [31:0] data;
  } beat_t;

  typedef struct packed {
    int strobe;
    int width;
    int kind;
    int frame_first;
    int source;
    int line;
    int output_frame;
  } line_t;

  string       test_name;
  bit          trace;
  dma_item_t   dma_queue[$];
  longint      strobe_pulses[$];
  int          end_cycle = -1;
  frame_t      frames[$];
  logic [15:0] pixels[$];
  int          expected_input_pulses = -1;
  bit          planned_black[longint];
  bit          free_lines[longint];

  // outcome
  int    failures = 0;
  bit    finished = 1'b0;
  int    cycle = -RESET_LEAD;

  // findings at the end of a run print past the limit, so that pixel mismatches cannot hide them
  task automatic report(string text, bit unlimited = 1'b0);
    failures++;
    if (failures <= REPORT_LIMIT || unlimited) begin
      $display("MISMATCH test=%s cycle=%0d %s", test_name, cycle, text);
    end
  endtask

  task automatic abandon(string text);
    $display("MISMATCH test=%s %s", test_name, text);
    $display("BENCH FAIL");
    $fatal(1, "test %s cannot run", test_name);
  endtask

  // case files
  function automatic bit skip_line(string text);
    string word;
    if ($sscanf(text, "%s", word) != 1) begin
      return 1'b1;
    end
    return word.getc(0) == "#";
  endfunction

  // a strobe pulse as its first cycle and length, which sorts by the first cycle
  function automatic longint pulse(int first, int length);
    return (longint'(first) << 32) | longint'(length);
  endfunction

  task automatic load_stimulus(string path);
    int          handle;
    int          number;
    int          count;
    string       text;
    string       word;
    int          first;
    int          second;
    int          third;
    logic [31:0] data;
    dma_item_t   item;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      abandon($sformatf("cannot open %s", path));
    end
    number = 0;
    while ($fgets(text, handle) != 0) begin
      number++;
      if (skip_line(text)) begin
        continue;
      end
      item = '0;
      void'($sscanf(text, "%s", word));
      if (word == "B") begin
        count = $sscanf(text, "%s %h %h %h", word, first, second, data);
        if (count != 4 || first < 0 || first > 3 || second < 0 || second > 1) begin
          abandon($sformatf("%s:%0d: bad beat", path, number));
        end
        item.kind = KIND_BEAT;
        item.tuser = first[1:0];
        item.tlast = second[0];
        item.data = data;
        dma_queue.push_back(item);
      end else if (word == "I" || word == "A") begin
        count = $sscanf(text, "%s %d", word, first);
        if (count != 2 || first < 0) begin
          abandon($sformatf("%s:%0d: bad %s line", path, number, word));
        end
        item.kind = word == "I" ? KIND_IDLE : KIND_AT;
        item.first = first;
        dma_queue.push_back(item);
      end else if (word == "R" || word == "V") begin
        count = $sscanf(text, "%s %d %d", word, first, second);
        if (count != 3 || first < 0 || second < 0 || (word == "R" && second == 0) || (word == "V" && second > 100)) begin
          abandon($sformatf("%s:%0d: bad %s line", path, number, word));
        end
        item.kind = word == "R" ? KIND_RESET : KIND_STALLS;
        item.first = first;
        item.second = second;
        dma_queue.push_back(item);
      end else if (word == "S") begin
        count = $sscanf(text, "%s %d", word, first);
        if (count != 2 || first < 0) begin
          abandon($sformatf("%s:%0d: bad strobe", path, number));
        end
        strobe_pulses.push_back(pulse(first, 1));
      end else if (word == "H") begin
        count = $sscanf(text, "%s %d %d", word, first, second);
        if (count != 3 || first < 0 || second < 1) begin
          abandon($sformatf("%s:%0d: bad held strobe", path, number));
        end
        strobe_pulses.push_back(pulse(first, second));
      end else if (word == "T") begin
        count = $sscanf(text, "%s %d %d %d", word, first, second, third);
        if (count != 4 || first < 0 || second <= 0 || third < 0) begin
          abandon($sformatf("%s:%0d: bad strobe train", path, number));
        end
        for (int index = 0; index < third; index++) begin
          strobe_pulses.push_back(pulse(first + index * second, 1));
        end
      end else if (word == "E") begin
        count = $sscanf(text, "%s %d", word, first);
        if (count != 2 || first <= 0 || end_cycle >= 0) begin
          abandon($sformatf("%s:%0d: bad end line", path, number));
        end
        end_cycle = first;
      end else begin
        abandon($sformatf("%s:%0d: unknown line", path, number));
      end
    end
    $fclose(handle);
    if (end_cycle < 0) begin
      abandon($sformatf("%s has no E line", path));
    end
    strobe_pulses.sort();
  endtask

  // pixel lines are split by hand, because $sscanf in Verilator gives -1 for a line shorter than its format
  function automatic int take_pixels(string text);
    int          count;
    int          digits;
    logic [15:0] value;
    byte         character;
    int          start;

    start = 0;
    while (start < text.len() && (text.getc(start) == " " || text.getc(start) == "\t")) begin
      start++;
    end
    if (start >= text.len() || text.getc(start) != "P") begin
      return -1;
    end
    count = 0;
    digits = 0;
    value = '0;
    for (int position = start + 1; position <= text.len(); position++) begin
      character = position < text.len() ? text.getc(position) : " ";
      if (character >= "0" && character <= "9") begin
        value = {value[11:0], 4'(character - "0")};
        digits++;
      end else if (character >= "a" && character <= "f") begin
        value = {value[11:0], 4'(character - "a" + 10)};
        digits++;
      end else if (character >= "A" && character <= "F") begin
        value = {value[11:0], 4'(character - "A" + 10)};
        digits++;
      end else if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (digits != 0) begin
          if (digits != 4) begin
            return -1;
          end
          pixels.push_back(value);
          count++;
          digits = 0;
          value = '0;
        end
      end else begin
        return -1;
      end
    end
    return count;
  endfunction

  task automatic load_expect(string path);
    int          handle;
    int          number;
    int          count;
    string       text;
    string       word;
    frame_t      frame;
    int          index;
    int          fields[9];

    handle = $fopen(path, "r");
    if (handle == 0) begin
      abandon($sformatf("cannot open %s", path));
    end
    number = 0;
    while ($fgets(text, handle) != 0) begin
      number++;
      if (skip_line(text)) begin
        continue;
      end
      void'($sscanf(text, "%s", word));
      if (expected_input_pulses >= 0) begin
        abandon($sformatf("%s:%0d: line after the N line", path, number));
      end
      if (word == "F") begin
        count = $sscanf(text, "%s %d %d %d %d %d %d %d %d %d %d", word, index, fields[0], fields[1],
                        fields[2], fields[3], fields[4], fields[5], fields[6], fields[7], fields[8]);
        if (count != 11 || index != frames.size()) begin
          abandon($sformatf("%s:%0d: bad frame line", path, number));
        end
        frame.discarded = fields[0];
        frame.width = fields[1];
        frame.height = fields[2];
        frame.src_height = fields[3];
        frame.origin_y = fields[4];
        frame.frac_y = fields[5];
        frame.step_y = fields[6];
        frame.r_lo = fields[7];
        frame.r_hi = fields[8];
        frame.base = pixels.size();
        frame.pixels = 0;
        frames.push_back(frame);
      end else if (word == "P") begin
        count = take_pixels(text);
        if (count < 1 || count > 16 || frames.size() == 0) begin
          abandon($sformatf("%s:%0d: bad pixel line", path, number));
        end
        index = frames.size() - 1;
        frames[index].pixels += count;
      end else if (word == "K") begin
        count = $sscanf(text, "%s %d %d", word, fields[0], fields[1]);
        if (count != 3 || fields[0] < 0 || fields[0] >= frames.size() || fields[1] < 0
            || fields[1] >= frames[fields[0]].height) begin
          abandon($sformatf("%s:%0d: bad black line", path, number));
        end
        planned_black[row_key(fields[0], fields[1])] = 1'b1;
      end else if (word == "W") begin
        count = $sscanf(text, "%s %d %d", word, fields[0], fields[1]);
        if (count != 3 || fields[0] < 0 || fields[0] >= frames.size() || fields[1] < 0
            || fields[1] >= frames[fields[0]].height) begin
          abandon($sformatf("%s:%0d: bad free line", path, number));
        end
        free_lines[row_key(fields[0], fields[1])] = 1'b1;
      end else if (word == "N") begin
        count = $sscanf(text, "%s %d", word, expected_input_pulses);
        if (count != 2 || expected_input_pulses < 0) begin
          abandon($sformatf("%s:%0d: bad count line", path, number));
        end
      end else begin
        abandon($sformatf("%s:%0d: unknown line", path, number));
      end
    end
    $fclose(handle);
    if (expected_input_pulses < 0) begin
      abandon($sformatf("%s has no N line", path));
    end
    foreach (frames[index]) begin
      if (frames[index].pixels != 0 && frames[index].pixels != frames[index].width * frames[index].height) begin
        abandon($sformatf("%s: frame %0d has %0d pixels", path, index, frames[index].pixels));
      end
      if (frames[index].discarded == 0 && frames[index].pixels == 0) begin
        abandon($sformatf("%s: frame %0d has no image", path, index));
      end
    end
  endtask

  // clock
  real period_ns = 6.1728;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.1728;
    end
    while (!finished) begin
      #(period_ns / 2.0) vclk = ~vclk;
    end
  end

  // dma driver
  int          dma_index = 0;
  bit          beat_shown = 1'b0;
  bit          beat_taken = 1'b0;
  dma_item_t   shown;
  int          idle_left = 0;
  int          not_before = 0;
  bit          stall_rolled = 1'b0;
  int          stall_percent = 0;
  logic [31:0] random_state = 32'd1;
  int          reset_start = -RESET_LEAD;
  int          reset_end = 0;
  logic [31:0] noise_state = 32'h2545F491;

  function automatic bit roll_stall();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state % 100) < stall_percent;
  endfunction

  task automatic drive_dma();
    dma_item_t item;

    if (beat_taken) begin
      beat_shown = 1'b0;
      beat_taken = 1'b0;
    end

    if (!beat_shown && cycle >= reset_end) begin
      while (dma_index < dma_queue.size()) begin
        item = dma_queue[dma_index];
        if (item.kind == KIND_IDLE) begin
          idle_left += item.first;
        end else if (item.kind == KIND_AT) begin
          not_before = item.first > not_before ? item.first : not_before;
        end else if (item.kind == KIND_STALLS) begin
          random_state = item.first == 0 ? 32'd1 : item.first;
          stall_percent = item.second;
        end else if (item.kind == KIND_RESET) begin
          reset_start = item.first > cycle ? item.first : cycle;
          reset_end = reset_start + item.second;
          not_before = reset_end;
          dma_index++;
          break;
        end else begin
          if (!stall_rolled) begin
            stall_rolled = 1'b1;
            if (stall_percent > 0 && roll_stall()) begin
              idle_left++;
            end
          end
          if (idle_left == 0 && cycle >= not_before) begin
            beat_shown = 1'b1;
            shown = item;
            stall_rolled = 1'b0;
            dma_index++;
          end
          break;
        end
        dma_index++;
      end
      if (!beat_shown && idle_left > 0) begin
        idle_left--;
      end
    end

    // noise on the bus while tvalid is low, which the block must ignore
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    s_axis_tvalid = beat_shown;
    s_axis_tuser = beat_shown ? shown.tuser : noise_state[1:0];
    s_axis_tlast = beat_shown ? shown.tlast : noise_state[2];
    s_axis_tdata = beat_shown ? shown.data : noise_state;
    vrst_n = !(cycle >= reset_start && cycle < reset_end);
  endtask

  // timing generator
  int strobe_index = 0;
  int strobe_until = -1;

  task automatic drive_strobe();
    int first;
    int last;
    while (strobe_index < strobe_pulses.size() && int'(strobe_pulses[strobe_index] >> 32) <= cycle) begin
      first = int'(strobe_pulses[strobe_index] >> 32);
      last = first + int'(strobe_pulses[strobe_index] & 32'hFFFFFFFF) - 1;
      if (last > strobe_until) begin
        strobe_until = last;
      end
      strobe_index++;
    end
    vtg_line_start = cycle <= strobe_until;
  endtask

  // shadow bank, mirrored from accepted register writes
  int shadow_src_width;
  int shadow_src_height;
  int shadow_out_width;
  int shadow_out_height;
  int shadow_origin_y;
  int shadow_frac_y;
  int shadow_step_y;

  function automatic int limit(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  task automatic reset_shadow();
    shadow_src_width = 1920;
    shadow_src_height = 1080;
    shadow_out_width = 1920;
    shadow_out_height = 1080;
    shadow_origin_y = 0;
    shadow_frac_y = 0;
    shadow_step_y = 32'h10000;
  endtask

  // the register write, and whether it pulses err_input
  function automatic bit write_register(logic [31:0] data);
    int value;
    int raw;
    value = int'(data[23:0]);
    case (data[31:24])
      8'h00: begin
        raw = value & 32'hFFF;
        shadow_src_width = limit(raw & 32'hFFE, 2, 2048);
        return shadow_src_width != raw;
      end
      8'h01: begin
        shadow_src_height = limit(value & 32'h7FF, 1, 2047);
        return (value & 32'h7FF) == 0;
      end
      8'h02: begin
        raw = value & 32'h7FF;
        shadow_out_width = limit(raw & 32'h7FE, 2, 1920);
        return shadow_out_width != raw;
      end
      8'h03: begin
        shadow_out_height = limit(value & 32'h7FF, 1, 2047);
        return (value & 32'h7FF) == 0;
      end
      8'h05: shadow_origin_y = value & 32'h7FF;
      8'h07: shadow_frac_y = value & 32'hFFFF;
      8'h08: begin
        raw = value & 32'h1FFFF;
        return raw != limit(raw, 32'h2000, 32'h10000);
      end
      8'h09: begin
        raw = value & 32'h1FFFF;
        shadow_step_y = limit(raw, 32'h2000, 32'h10000);
        return shadow_step_y != raw;
      end
      8'h0B: return (value & 32'h1F) > 16;
      8'h04, 8'h06, 8'h0A, 8'h0C, 8'h0D, 8'h0E, 8'h10, 8'h11: ;
      default: return 1'b1;
    endcase
    return 1'b0;
  endfunction

  // input side, two cycles behind the pins
  beat_t  accepted_beats[$];
  bit     dropping;
  int     input_frame;
  int     input_beats;
  int     pending_frame;
  int     waiting_frame;
  int     waiting_cycle;
  int     frames_seen = 0;
  int     frame_src_width[$];
  int     rows_done[$];
  bit     closed_early[$];
  bit     frame_taken[$];
  int     frame_taken_cycle[$];
  int     frame_output_end[$];
  bit     frame_lost[$];
  int     short_row_tlast[longint];
  int     ready_rises[$];
  int     ready_falls[$];
  int     boundary_cycle = -1;

  // causes of err_input in stream order; a beat that may wait inside the block behind the one
  // before it has no deadline
  int     cause_cycles[$];
  int     cause_deadlines[$];
  string  cause_names[$];
  int     hold_ahead_cycle = -1;
  bit     beat_behind;

  // the first KERNEL_DATA write that is still held, and the frames whose first beat came before it
  int     kernel_cycle = -1;
  int     kernel_frames = 0;

  // output side state
  bit     output_active;
  int     output_source;
  bit     output_discarded;
  int     output_width;
  int     output_height;
  int     output_line;
  int     output_strobes[$];
  int     previous_source;
  int     previous_width;
  int     previous_height;
  int     previous_strobes[$];
  int     previous_cut;
  int     output_frames = 0;
  int     strobes_seen;
  int     last_strobe;
  int     previous_gap;
  bit     vtg_previous = 1'b0;
  int     strobe_total = 0;
  int     frame_start_strobes[$];
  int     taken_start_strobes[$];
  line_t  expected_lines[$];
  int     expected_err_strobe[$];
  int     pixel_index = 0;
  bit     line_black;
  int     stall_cycles = 0;
  int     stall_frame_starts = 0;

  // figures
  int latency_fixed = -1;
  int latency_most = -1;
  int line_cycles_most = -1;
  int lines_sent = 0;
  int lines_black = 0;
  int lines_either = 0;
  int lines_sent_black = 0;
  int strobes_ignored = 0;
  int input_pulses = 0;

  function automatic longint row_key(int frame, int row);
    return longint'(frame) * 4096 + row;
  endfunction

  task automatic promote_waiting();
    if (waiting_frame >= 0) begin
      pending_frame = waiting_frame;
      waiting_frame = -1;
    end
  endtask

  task automatic check_frame_settings(int index);
    frame_t frame;
    int     n_last;
    int     r_lo;
    int     r_hi;
    frame = frames[index];
    n_last = int'((longint'(shadow_origin_y) * 65536 + shadow_frac_y
                   + longint'(shadow_out_height - 1) * shadow_step_y) >>> 16);
    r_lo = limit(shadow_origin_y - 1, 0, shadow_src_height - 1);
    r_hi = limit(n_last + 2, 0, shadow_src_height - 1);
    if (frame.width != shadow_out_width || frame.height != shadow_out_height
        || frame.src_height != shadow_src_height || frame.origin_y != shadow_origin_y
        || frame.frac_y != shadow_frac_y || frame.step_y != shadow_step_y
        || frame.r_lo != r_lo || frame.r_hi != r_hi) begin
      report($sformatf("frame=%0d settings in the expect file disagree with the stream's writes", index));
    end
  endtask

  task automatic expect_input_error(int cycle_accepted, string name);
    cause_cycles.push_back(cycle_accepted);
    cause_deadlines.push_back(beat_behind ? -1 : cycle_accepted + INPUT_ERROR_WINDOW);
    cause_names.push_back(name);
  endtask

  task automatic end_row(int cycle_accepted);
    int frame;
    frame = input_frame;
    if (input_beats < frame_src_width[frame] / 2) begin
      short_row_tlast[row_key(frame, rows_done[frame])] = cycle_accepted;
      boundary_cycle = cycle_accepted;
      hold_ahead_cycle = cycle_accepted;
      expect_input_error(cycle_accepted, $sformatf("short row %0d of frame=%0d", rows_done[frame], frame));
    end else if (input_beats > frame_src_width[frame] / 2) begin
      expect_input_error(cycle_accepted, $sformatf("long row %0d of frame=%0d", rows_done[frame], frame));
    end
    rows_done[frame]++;
    input_beats = 0;
    if (rows_done[frame] == frames[frame].src_height) begin
      input_frame = -1;
      boundary_cycle = cycle_accepted;
    end
  endtask

  task automatic close_early(int cycle_accepted);
    int frame;
    bit no_stored_row;
    frame = input_frame;
    input_frame = -1;
    input_beats = 0;
    closed_early[frame] = 1'b1;
    no_stored_row = rows_done[frame] <= frames[frame].r_lo;
    if (no_stored_row != (frames[frame].discarded != 0)) begin
      report($sformatf("frame=%0d discarded flag in the expect file disagrees with its %0d rows",
                       frame, rows_done[frame]));
    end
    if (no_stored_row) begin
      expect_input_error(cycle_accepted, $sformatf("frame=%0d closed with no stored row", frame));
    end
    if (frames[frame].discarded != 0) begin
      if (pending_frame == frame) begin
        pending_frame = -1;
        promote_waiting();
      end
      if (waiting_frame == frame) begin
        waiting_frame = -1;
      end
      if (output_source == frame) begin
        output_discarded = 1'b1;
      end
    end
  endtask

  task automatic begin_frame(beat_t beat);
    int frame;
    frame = frames_seen;
    frames_seen++;
    if (frame >= frames.size()) begin
      report($sformatf("frame=%0d is not in the expect file", frame));
      input_frame = -1;
      return;
    end
    check_frame_settings(frame);
    frame_src_width.push_back(shadow_src_width);
    rows_done.push_back(0);
    closed_early.push_back(1'b0);
    frame_taken.push_back(1'b0);
    frame_taken_cycle.push_back(-1);
    frame_output_end.push_back(-1);
    frame_lost.push_back(1'b0);
    input_frame = frame;
    input_beats = 1;
    if (pending_frame >= 0) begin
      waiting_frame = frame;
      waiting_cycle = beat.cycle;
    end else begin
      pending_frame = frame;
    end
    if (beat.tlast) begin
      end_row(beat.cycle);
    end
  endtask

  // slots that must still hold a complete stored row at a cycle: every row of a frame no output frame
  // has taken, and for an output frame every row from n - 1 of the first line whose rows the block
  // has not yet freed, with its last complete row, until its last line is freed or the next frame
  // start is seen
  function automatic int rows_held(int frame, int from_row);
    int low;
    int high;
    low = frames[frame].r_lo > from_row ? frames[frame].r_lo : from_row;
    high = rows_done[frame] - 1 < frames[frame].r_hi ? rows_done[frame] - 1 : frames[frame].r_hi;
    return high >= low ? high - low + 1 : 0;
  endfunction

  function automatic int output_rows(int frame, int width, int height, ref int strobes[$], input int cut, input int at);
    int     freed;
    int     from_row;
    int     last;
    longint position;
    if (frame < 0 || frames[frame].discarded != 0) begin
      return 0;
    end
    if (cut >= 0 && at > cut + 1) begin
      return 0;
    end

    // rows below n - 1 of the next line are freed at the edge after a line's last pixel
    freed = 0;
    while (latency_fixed >= 0 && freed < strobes.size() && strobes[freed] + latency_fixed + width < at) begin
      freed++;
    end
    if (freed >= height) begin
      return 0;
    end
    position = longint'(frames[frame].origin_y) * 65536 + frames[frame].frac_y
               + longint'(freed) * frames[frame].step_y;
    from_row = int'(position >>> 16) - 1;
    last = rows_done[frame] - 1 < frames[frame].r_hi ? rows_done[frame] - 1 : frames[frame].r_hi;
    if (last >= frames[frame].r_lo && last < from_row) begin
      return 1;
    end
    return rows_held(frame, from_row);
  endfunction

  function automatic int slots_held(int at);
    int held;
    held = 0;
    if (input_frame >= 0 && input_frame != waiting_frame && !frame_taken[input_frame]) begin
      held += rows_held(input_frame, 0);
    end
    if (pending_frame >= 0 && pending_frame != input_frame && !frame_taken[pending_frame]) begin
      held += rows_held(pending_frame, 0);
    end
    if (output_source >= 0 && !output_discarded) begin
      held += output_rows(output_source, output_width, output_height, output_strobes, -1, at);
    end
    if (previous_source >= 0) begin
      held += output_rows(previous_source, previous_width, previous_height, previous_strobes, previous_cut, at);
    end
    return held;
  endfunction

  task automatic check_slot(beat_t beat, int frame, int row);
    int held;
    held = slots_held(beat.cycle);
    if (held >= SLOTS) begin
      report($sformatf("beat accepted at cycle %0d for stored row %0d of frame=%0d while %0d rows hold every slot",
                       beat.cycle, row, frame, held));
    end
  endtask

  // a KERNEL_DATA write and the beats after it wait until every frame whose first beat came before it
  // has been taken and its output frame has ended
  task automatic check_kernel_hold(beat_t beat);
    bit held;
    held = 1'b0;
    for (int frame = 0; frame < kernel_frames; frame++) begin
      if (frames[frame].discarded != 0 || frame_lost[frame]) begin
        continue;
      end
      if (frame_taken_cycle[frame] < 0 || frame_taken_cycle[frame] > beat.cycle) begin
        report($sformatf("beat accepted at cycle %0d behind the KERNEL_DATA write at cycle %0d while frame=%0d waits in the pending bank",
                         beat.cycle, kernel_cycle, frame));
        held = 1'b1;
        break;
      end
      if (frame_output_end[frame] < 0 || frame_output_end[frame] >= beat.cycle) begin
        report($sformatf("beat accepted at cycle %0d behind the KERNEL_DATA write at cycle %0d while the output frame of frame=%0d is in progress",
                         beat.cycle, kernel_cycle, frame));
        held = 1'b1;
        break;
      end
    end
    if (!held) begin
      kernel_cycle = -1;
    end
  endtask

  task automatic take_beat(beat_t beat);
    bit after_boundary;

    // the block sees the end of a packet, a frame or a short row only after its last beat, so the
    // beat right behind it cannot be refused
    after_boundary = boundary_cycle == beat.cycle - 1;
    boundary_cycle = -1;
    beat_behind = hold_ahead_cycle == beat.cycle - 1;
    hold_ahead_cycle = -1;
    if (kernel_cycle >= 0 && beat.cycle > kernel_cycle + 1) begin
      check_kernel_hold(beat);
    end
    if (dropping) begin
      if (!beat.tuser[0]) begin
        return;
      end
      dropping = 1'b0;
    end
    // tready is registered and the block sees a beat only after its port flip-flop, so one more beat
    // after the first beat of a waiting frame cannot be refused
    if (waiting_frame >= 0 && beat.cycle > waiting_cycle + 1) begin
      report($sformatf("beat accepted at cycle %0d while frame=%0d waits for the pending bank", beat.cycle,
                       waiting_frame));
    end
    if (beat.tuser[0] && input_frame >= 0) begin
      if (beat.tuser == 2'b01 && input_beats > 0) begin
        expect_input_error(beat.cycle, $sformatf("frame start inside row %0d of frame=%0d", rows_done[input_frame],
                                                 input_frame));
      end
      close_early(beat.cycle);
    end
    if (beat.tuser[1]) begin
      if (write_register(beat.data)) begin
        expect_input_error(beat.cycle, $sformatf("write %h", beat.data));
      end
      if (beat.data[31:24] == 8'h11) begin
        hold_ahead_cycle = beat.cycle;
        if (kernel_cycle < 0) begin
          kernel_cycle = beat.cycle;
          kernel_frames = frames_seen;
        end
      end
      if (beat.tlast) begin
        boundary_cycle = beat.cycle;
      end
    end else if (beat.tuser[0]) begin
      hold_ahead_cycle = beat.cycle;
      begin_frame(beat);
    end else if (input_frame >= 0) begin
      if (!(input_beats == 0 && after_boundary) && input_frame != waiting_frame
          && (!frame_taken[input_frame] || (input_frame == output_source && output_active))
          && rows_done[input_frame] >= frames[input_frame].r_lo
          && rows_done[input_frame] <= frames[input_frame].r_hi) begin
        check_slot(beat, input_frame, rows_done[input_frame]);
      end
      input_beats++;
      if (beat.tlast) begin
        end_row(beat.cycle);
      end
    end else if (beat.tlast) begin
      expect_input_error(beat.cycle, "row end outside a frame");
    end
  endtask

  task automatic settle_input(int upto);
    while (accepted_beats.size() > 0 && accepted_beats[0].cycle <= upto) begin
      take_beat(accepted_beats.pop_front());
    end
  endtask

  // output side

  function automatic int row_state(int frame, int row, int strobe);
    longint key;
    int     tlast_cycle;
    int     ready;
    if (rows_done[frame] <= row) begin
      return LINE_BLACK;
    end
    key = row_key(frame, row);
    if (!short_row_tlast.exists(key)) begin
      return LINE_IMAGE;
    end

    // s_axis_tready is low while the padding is written, from the second cycle after the last beat on,
    // so the padding has ended by the cycle before s_axis_tready is next seen high
    tlast_cycle = short_row_tlast[key];
    if (tlast_cycle + 1 > strobe - 2) begin
      return LINE_BLACK;
    end
    ready = first_ready(tlast_cycle + 2);
    if (ready >= 0 && ready - 1 <= strobe - 2) begin
      return LINE_IMAGE;
    end
    return LINE_EITHER;
  endfunction

  // first cycle from the given one on in which s_axis_tready was seen high, or -1
  function automatic int first_ready(int from);
    foreach (ready_rises[index]) begin
      if (index >= ready_falls.size() || ready_falls[index] > from) begin
        return ready_rises[index] > from ? ready_rises[index] : from;
      end
    end
    return -1;
  endfunction

  task automatic begin_output_frame(int strobe);
    output_frames++;
    if (stall_cycles > 0) begin
      stall_frame_starts++;
    end

    // the frame start ends the output frame before it
    if (output_source >= 0 && frame_output_end[output_source] < 0) begin
      frame_output_end[output_source] = strobe;
    end
    previous_source = output_discarded ? -1 : output_source;
    previous_width = output_width;
    previous_height = output_height;
    previous_strobes = output_strobes;
    previous_cut = strobe;
    output_strobes.delete();

    output_active = 1'b1;
    output_line = 0;
    output_discarded = 1'b0;
    frame_start_strobes.push_back(strobe_total);
    if (pending_frame >= 0) begin
      output_source = pending_frame;
      output_width = frames[pending_frame].width;
      output_height = frames[pending_frame].height;
      frame_taken[pending_frame] = 1'b1;
      frame_taken_cycle[pending_frame] = strobe;
      pending_frame = -1;
      promote_waiting();
      taken_start_strobes.push_back(strobe_total);
    end else begin
      output_source = -1;
    end
  endtask

  task automatic send_line(int strobe);
    line_t  line;
    frame_t frame;
    longint position;
    int     row;

    line.strobe = strobe;
    line.width = output_width;
    line.frame_first = output_line == 0;
    line.source = output_source;
    line.line = output_line;
    line.output_frame = output_frames;
    if (output_source < 0 || output_discarded) begin
      line.kind = LINE_BLACK;
    end else if (closed_early[output_source]) begin
      line.kind = LINE_IMAGE;
    end else begin
      frame = frames[output_source];
      position = longint'(frame.origin_y) * 65536 + frame.frac_y + longint'(output_line) * frame.step_y;
      row = int'(position >>> 16) + 2;
      if (row > frame.src_height - 1) begin
        row = frame.src_height - 1;
      end
      line.kind = row_state(output_source, row, strobe);
    end
    expected_lines.push_back(line);
    if (trace) begin
      $display("LINE cycle=%0d %s kind=%s", strobe, line_name(line), kind_name(line.kind));
    end
    lines_sent++;
    lines_black += line.kind == LINE_BLACK;
    lines_either += line.kind == LINE_EITHER;
    output_line++;
    output_strobes.push_back(strobe);
    if (output_line >= output_height) begin
      output_active = 1'b0;
    end
  endtask

  task automatic take_strobe(int strobe);
    int gap;
    bit frame_start;

    frame_start = 1'b0;
    if (strobes_seen >= 1) begin
      gap = strobe - last_strobe > GAP_LIMIT ? GAP_LIMIT : strobe - last_strobe;
      frame_start = strobes_seen >= 2 && 2 * gap > 3 * previous_gap;
      previous_gap = gap;
    end
    last_strobe = strobe;
    strobes_seen++;
    strobe_total++;

    if (trace) begin
      $display("STROBE cycle=%0d gap=%0d frame_start=%b busy=%b", strobe, strobes_seen > 1 ? previous_gap : 0,
               frame_start, expected_lines.size() > 0);
    end
    if (expected_lines.size() > 0) begin
      strobes_ignored++;
      expected_err_strobe.push_back(strobe + 2);
      return;
    end
    if (frame_start) begin
      begin_output_frame(strobe);
    end
    if (output_active) begin
      send_line(strobe);
    end
  endtask

  // whole-block reset, as seen from the pins
  task automatic reset_model();
    settle_input(cycle);
    accepted_beats.delete();
    foreach (frame_lost[index]) begin
      if (index == input_frame || index == pending_frame || index == waiting_frame) begin
        frame_lost[index] = 1'b1;
      end
    end
    reset_shadow();
    cause_cycles.delete();
    cause_deadlines.delete();
    cause_names.delete();
    hold_ahead_cycle = -1;
    boundary_cycle = -1;
    dropping = 1'b1;
    input_frame = -1;
    input_beats = 0;
    pending_frame = -1;
    waiting_frame = -1;
    output_active = 1'b0;
    output_source = -1;
    output_discarded = 1'b0;
    output_width = 1920;
    output_height = 1080;
    output_line = 0;
    output_strobes.delete();
    previous_source = -1;
    previous_strobes.delete();
    previous_cut = -1;
    kernel_cycle = -1;
    kernel_frames = 0;
    strobes_seen = 0;
    last_strobe = 0;
    previous_gap = 0;
    expected_lines.delete();
    expected_err_strobe.delete();
    pixel_index = 0;
  endtask

  // output checks

  function automatic string kind_name(int kind);
    string name;
    case (kind)
      LINE_IMAGE: name = "image";
      LINE_BLACK: name = "black";
      default: name = "either";
    endcase
    return name;
  endfunction

  function automatic string line_name(line_t line);
    return $sformatf("frame=%0d output_frame=%0d line=%0d", line.source, line.output_frame, line.line);
  endfunction

  task automatic check_quiet(string where);
    if (m_axis_tvalid !== 1'b0 || m_axis_tdata !== 16'h0000 || m_axis_tuser !== 1'b0
        || m_axis_tlast !== 1'b0 || err_underrun !== 1'b0) begin
      report($sformatf("%s: expected an idle output, seen tvalid=%b tdata=%h tuser=%b tlast=%b underrun=%b",
                       where, m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast, err_underrun));
    end
  endtask

  task automatic check_pixel(line_t line, bit black);
    logic [15:0] expected;
    if (black) begin
      expected = BLACK;
    end else if (line.source >= 0 && frames[line.source].pixels > 0) begin
      expected = pixels[frames[line.source].base + line.line * line.width + pixel_index];
    end else begin
      report($sformatf("%s has no image in the expect file", line_name(line)));
      return;
    end
    if (m_axis_tdata !== expected) begin
      report($sformatf("%s pixel=%0d expected=%04h seen=%04h", line_name(line), pixel_index,
                       expected, m_axis_tdata));
    end
    if (m_axis_tuser !== (line.frame_first != 0 && pixel_index == 0)) begin
      report($sformatf("%s pixel=%0d tuser seen=%b", line_name(line), pixel_index, m_axis_tuser));
    end
    if (m_axis_tlast !== (pixel_index == line.width - 1)) begin
      report($sformatf("%s pixel=%0d tlast seen=%b", line_name(line), pixel_index, m_axis_tlast));
    end
    if (err_underrun !== (black && pixel_index == 0)) begin
      report($sformatf("%s pixel=%0d err_underrun seen=%b", line_name(line), pixel_index, err_underrun));
    end
  endtask

  // the generator planned every line clear of its timing estimates, so a line of an input frame
  // must come out black exactly when the plan says so
  task automatic check_plan(line_t line, bit black);
    longint key;
    key = row_key(line.source, line.line);
    if (free_lines.exists(key)) begin
      free_lines.delete(key);
      return;
    end
    if (black != planned_black.exists(key)) begin
      report($sformatf("%s is sent %s, planned %s", line_name(line), black ? "black" : "with the image",
                       black ? "with the image" : "black"));
    end
    if (planned_black.exists(key)) begin
      planned_black.delete(key);
    end
  endtask

  task automatic check_output();
    line_t line;
    int    latency;

    if (expected_lines.size() == 0) begin
      check_quiet("no line due");
      return;
    end
    line = expected_lines[0];

    if (pixel_index == 0) begin
      latency = cycle - line.strobe;
      if (m_axis_tvalid !== 1'b1) begin
        check_quiet($sformatf("%s before its first pixel", line_name(line)));
        if (latency >= LATENCY_WAIT) begin
          report($sformatf("%s has no first pixel %0d cycles after its strobe", line_name(line), latency));
          void'(expected_lines.pop_front());
        end
        return;
      end
      if (latency_fixed < 0) begin
        latency_fixed = latency;
      end else if (latency != latency_fixed) begin
        report($sformatf("%s latency %0d, earlier lines %0d", line_name(line), latency, latency_fixed));
      end
      if (latency > latency_most) begin
        latency_most = latency;
      end
      line_black = line.kind == LINE_BLACK || (line.kind == LINE_EITHER && err_underrun === 1'b1);
      lines_sent_black += line_black;
      if (line.source >= 0) begin
        check_plan(line, line_black);
      end
    end else if (m_axis_tvalid !== 1'b1) begin
      report($sformatf("%s stops after %0d pixels", line_name(line), pixel_index));
      check_quiet("after a line stopped");
      void'(expected_lines.pop_front());
      pixel_index = 0;
      return;
    end

    check_pixel(line, line_black);
    pixel_index++;
    if (pixel_index == line.width) begin
      if (line.source >= 0 && line.line == frames[line.source].height - 1 && frame_output_end[line.source] < 0) begin
        frame_output_end[line.source] = cycle;
      end
      if (line.width == 1920 && cycle - line.strobe > line_cycles_most) begin
        line_cycles_most = cycle - line.strobe;
      end
      void'(expected_lines.pop_front());
      pixel_index = 0;
    end
  endtask

  task automatic check_err_strobe();
    bit expected;
    expected = 1'b0;
    while (expected_err_strobe.size() > 0 && expected_err_strobe[0] <= cycle) begin
      expected |= expected_err_strobe.pop_front() == cycle;
    end
    if (err_strobe !== expected) begin
      report($sformatf("err_strobe expected=%b seen=%b", expected, err_strobe));
    end
  endtask

  task automatic check_err_input();
    while (cause_deadlines.size() > 0 && cause_deadlines[0] >= 0 && cause_deadlines[0] < cycle) begin
      report($sformatf("no err_input within %0d cycles of the %s at cycle %0d", INPUT_ERROR_WINDOW,
                       cause_names[0], cause_cycles[0]));
      void'(cause_cycles.pop_front());
      void'(cause_deadlines.pop_front());
      void'(cause_names.pop_front());
    end
    if (err_input === 1'b1) begin
      if (cause_cycles.size() == 0) begin
        report("err_input with no cause");
      end else begin
        void'(cause_cycles.pop_front());
        void'(cause_deadlines.pop_front());
        void'(cause_names.pop_front());
      end
    end
  endtask

  // one cycle, seen at the pins
  int  release_cycle = 2;
  int  reset_low_cycles = 0;
  bit  ready_previous = 1'b0;

  task automatic check_reset_outputs();
    if (s_axis_tready !== 1'b0 || err_strobe !== 1'b0 || err_input !== 1'b0) begin
      report($sformatf("in reset: tready=%b err_strobe=%b err_input=%b", s_axis_tready, err_strobe, err_input));
    end
    check_quiet("in reset");
  endtask

  task automatic score();
    bit    accepted;
    bit    strobe;
    beat_t beat;

    strobe = vtg_line_start && !vtg_previous;
    vtg_previous = vtg_line_start;
    accepted = s_axis_tvalid && s_axis_tready === 1'b1;
    if (accepted) begin
      beat_taken = 1'b1;
    end
    if (cycle < 0) begin
      return;
    end
    if (err_input === 1'b1) begin
      input_pulses++;
    end

    // the first low cycle still shows the outputs of the edge before it
    if (!vrst_n) begin
      if (reset_low_cycles > 0) begin
        check_reset_outputs();
      end
      reset_low_cycles++;
      reset_model();
      if (ready_previous) begin
        ready_falls.push_back(cycle);
        ready_previous = 1'b0;
      end
      release_cycle = cycle + 3;
      stall_cycles = 0;
      stall_frame_starts = 0;
      vtg_previous = 1'b0;
      return;
    end
    reset_low_cycles = 0;

    // the synchronizer holds every register through the second edge after release
    if (cycle <= release_cycle) begin
      check_reset_outputs();
    end
    if (cycle < release_cycle) begin
      vtg_previous = 1'b0;
      return;
    end

    // input side
    if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) begin
      report("s_axis_tready unknown");
    end
    if (s_axis_tready !== 1'b0 && cycle < release_cycle + LOADER_CYCLES) begin
      report("s_axis_tready high while the kernel loader runs");
    end
    if (s_axis_tready === 1'b1 && !ready_previous) begin
      ready_rises.push_back(cycle);
    end
    if (s_axis_tready !== 1'b1 && ready_previous) begin
      ready_falls.push_back(cycle);
    end
    ready_previous = s_axis_tready === 1'b1;
    if (s_axis_tvalid && !accepted) begin
      stall_cycles++;
    end else begin
      stall_cycles = 0;
      stall_frame_starts = 0;
    end
    if (accepted) begin
      beat.cycle = cycle;
      beat.tuser = s_axis_tuser;
      beat.tlast = s_axis_tlast;
      beat.data = s_axis_tdata;
      accepted_beats.push_back(beat);
      if (trace) begin
        $display("BEAT cycle=%0d tuser=%b tlast=%b tdata=%h", cycle, beat.tuser, beat.tlast, beat.data);
      end
    end
    settle_input(cycle - 2);
    check_err_input();

    // strobe, then the pins' own cycle
    if (strobe) begin
      take_strobe(cycle);
    end

    // every hold of the input ends by the second output frame start, so a third is a deadlock
    if (stall_frame_starts >= WATCHDOG_FRAME_STARTS) begin
      report($sformatf("s_axis_tready low for %0d cycles and %0d output frame starts with a beat waiting",
                       stall_cycles, stall_frame_starts), 1'b1);
      finished = 1'b1;
    end
    check_output();
    check_err_strobe();
    if (err_input !== 1'b0 && err_input !== 1'b1) begin
      report("err_input unknown");
    end
  endtask

  task automatic finish_run();
    int step;
    int interval;
    int generator_frame;

    if (expected_lines.size() > 0) begin
      report($sformatf("%0d lines not sent by the end, the first %s", expected_lines.size(),
                       line_name(expected_lines[0])), 1'b1);
    end
    if (beat_shown || dma_index < dma_queue.size()) begin
      report($sformatf("%0d stimulus items left at the end", dma_queue.size() - dma_index + beat_shown), 1'b1);
    end
    if (frames_seen != frames.size()) begin
      report($sformatf("%0d frames seen, the expect file lists %0d", frames_seen, frames.size()), 1'b1);
    end
    foreach (planned_black[key]) begin
      report($sformatf("planned black line=%0d of frame=%0d was not sent", key % 4096, key / 4096), 1'b1);
    end
    foreach (free_lines[key]) begin
      report($sformatf("line=%0d of frame=%0d, left to the testbench, was not sent", key % 4096, key / 4096), 1'b1);
    end
    foreach (cause_cycles[index]) begin
      report($sformatf("no err_input for the %s at cycle %0d", cause_names[index], cause_cycles[index]), 1'b1);
    end
    if (input_pulses != expected_input_pulses) begin
      report($sformatf("err_input pulsed %0d times, expected %0d", input_pulses, expected_input_pulses), 1'b1);
    end
    foreach (frame_taken[index]) begin
      if (!frame_taken[index] && !frame_lost[index] && frames[index].discarded == 0) begin
        report($sformatf("frame=%0d was never taken by an output frame", index), 1'b1);
      end
    end

    if (latency_most >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_most);
      if (latency_most > LATENCY_LIMIT) begin
        report($sformatf("latency %0d exceeds %0d", latency_most, LATENCY_LIMIT), 1'b1);
      end
    end else if (strobe_pulses.size() > 0) begin
      $display("no line was sent, so no latency was measured");
    end

    if (test_name == "workload") begin
      if (line_cycles_most < 0) begin
        report("no 1920-pixel line was sent", 1'b1);
      end else begin
        $display("FIGURE line_cycles %0d", line_cycles_most);
        if (line_cycles_most > LINE_LIMIT) begin
          report($sformatf("line took %0d cycles, more than %0d", line_cycles_most, LINE_LIMIT), 1'b1);
        end
      end
      $display("FIGURE cycles %0d", cycle);
    end

    if (test_name == "interval") begin
      generator_frame = -1;
      for (int index = 1; index < frame_start_strobes.size(); index++) begin
        step = frame_start_strobes[index] - frame_start_strobes[index - 1];
        if (generator_frame >= 0 && step != generator_frame) begin
          report($sformatf("timing generator frames of %0d and %0d strobes", generator_frame, step), 1'b1);
        end
        generator_frame = step;
      end
      interval = -1;
      for (int index = 1; index < taken_start_strobes.size(); index++) begin
        step = taken_start_strobes[index] - taken_start_strobes[index - 1];
        if (step > interval) begin
          interval = step;
        end
      end
      if (interval < 0 || generator_frame < 0) begin
        report("fewer than two output frames took an input frame", 1'b1);
      end else begin
        $display("FIGURE frame_interval_strobes %0d", interval);
        if (interval != generator_frame) begin
          report($sformatf("output frame interval %0d strobes, timing generator frame %0d", interval, generator_frame), 1'b1);
        end
      end
    end

    $display("SUMMARY test=%s cycles=%0d frames=%0d output_frames=%0d lines=%0d black=%0d either=%0d sent_black=%0d ignored=%0d err_input=%0d mismatches=%0d",
             test_name, cycle, frames_seen, output_frames, lines_sent, lines_black, lines_either, lines_sent_black,
             strobes_ignored, input_pulses, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "test %s failed with %0d mismatches", test_name, failures);
    end
  endtask

  initial begin
    string root;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      abandon("no +test=NAME given");
    end
    trace = $test$plusargs("trace");
    root = "tests/cases/";
    void'($value$plusargs("cases=%s", root));
    load_stimulus({root, test_name, ".stim"});
    load_expect({root, test_name, ".expect"});
    reset_shadow();
    reset_model();

    while (!finished) begin
      @(negedge vclk);
      if (cycle >= 0) begin
        drive_dma();
      end else begin
        vrst_n = 1'b0;
      end
      drive_strobe();
      score();
      cycle++;
      if (cycle >= end_cycle) begin
        finished = 1'b1;
      end
    end
    finish_run();
  end

endmodule
