module scl_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [23:0] write_data,
  output logic        write_error,
  input  logic        copy_request,
  input  logic        open_request,
  input  logic        drop_request,
  output logic        pending_next,
  output logic        loading,
  output logic        loader_last,
  output logic [10:0] shadow_src_pairs,
  output logic [10:0] shadow_src_height,
  output logic [10:0] shadow_origin_y,
  output logic        shadow_row0_next,
  output logic        shadow_pair_next,
  output logic [10:0] pending_src_height,
  output logic [10:0] pending_out_height,
  output logic [10:0] pending_origin_y,
  output logic [15:0] pending_frac_y,
  output logic [16:0] pending_step_y,
  input  logic        frame_take,
  output logic        pending_full,
  output logic [11:0] out_src_width,
  output logic [10:0] out_src_height,
  output logic [10:0] out_out_width,
  output logic [10:0] out_out_height,
  output logic [10:0] out_origin_x,
  output logic [15:0] out_frac_x,
  output logic [16:0] out_step_x,
  output logic [16:0] out_step_y,
  output logic [23:0] out_energy_min,
  output logic [4:0]  out_coherence_min,
  output logic [12:0] out_alias_t1,
  output logic [12:0] out_alias_t2,
  output logic [12:0] out_alias_t3,
  output logic        kernel_write,
  output logic        kernel_table,
  output logic [7:0]  kernel_entry,
  output logic [47:0] kernel_taps,
  output logic        kernel_both
);

  localparam int FIELDS = 15;
  localparam logic [7:0] KERNEL_INDEX = 8'h10;
  localparam logic [7:0] KERNEL_DATA = 8'h11;

  typedef struct packed {
    logic [11:0] src_width;
    logic [10:0] src_height;
    logic [10:0] out_width;
    logic [10:0] out_height;
    logic [10:0] origin_x;
    logic [10:0] origin_y;
    logic [15:0] frac_x;
    logic [15:0] frac_y;
    logic [16:0] step_x;
    logic [16:0] step_y;
    logic [23:0] energy_min;
    logic [4:0]  coherence_min;
    logic [12:0] alias_t1;
    logic [12:0] alias_t2;
    logic [12:0] alias_t3;
  } bank_t;

  localparam bank_t RESET_BANK = '{
    src_width:     12'd1920,
    src_height:    11'd1080,
    out_width:     11'd1920,
    out_height:    11'd1080,
    origin_x:      11'd0,
    origin_y:      11'd0,
    frac_x:        16'd0,
    frac_y:        16'd0,
    step_x:        17'h10000,
    step_y:        17'h10000,
    energy_min:    24'd4096,
    coherence_min: 5'd4,
    alias_t1:      13'd512,
    alias_t2:      13'd1024,
    alias_t3:      13'd2048
  };

  // clamped value of a write to each register
  logic [11:0] width_raw;
  logic [11:0] width_even;
  logic [11:0] width_value;
  logic [10:0] src_height_value;
  logic [10:0] out_width_raw;
  logic [10:0] out_width_even;
  logic [10:0] out_width_value;
  logic [10:0] out_height_value;
  logic [16:0] step_raw;
  logic [16:0] step_value;
  logic [4:0]  coherence_value;
  logic [14:0] clamped;
  logic        known;

  assign width_raw = write_data[11:0];
  assign width_even = {width_raw[11:1], 1'b0};
  assign width_value = width_even < 12'd2 ? 12'd2 : width_even > 12'd2048 ? 12'd2048 : width_even;
  assign src_height_value = write_data[10:0] == '0 ? 11'd1 : write_data[10:0];
  assign out_width_raw = write_data[10:0];
  assign out_width_even = {out_width_raw[10:1], 1'b0};
  assign out_width_value = out_width_even < 11'd2 ? 11'd2 : out_width_even > 11'd1920 ? 11'd1920 : out_width_even;
  assign out_height_value = src_height_value;
  assign step_raw = write_data[16:0];
  assign step_value = step_raw < 17'h02000 ? 17'h02000 : step_raw > 17'h10000 ? 17'h10000 : step_raw;
  assign coherence_value = write_data[4:0] > 5'd16 ? 5'd16 : write_data[4:0];

  always_comb begin
    clamped = '0;
    clamped[0] = width_value != width_raw;
    clamped[1] = src_height_value != write_data[10:0];
    clamped[2] = out_width_value != out_width_raw;
    clamped[3] = out_height_value != write_data[10:0];
    clamped[8] = step_value != step_raw;
    clamped[9] = step_value != step_raw;
    clamped[11] = coherence_value != write_data[4:0];
  end

  assign known = write_address < 8'(FIELDS) || write_address == KERNEL_INDEX || write_address == KERNEL_DATA;
  assign write_error = write_valid && (known ? write_address < 8'(FIELDS) && clamped[4'(write_address)] : 1'b1);

  // shadow bank, one clock gate per register
  logic [FIELDS-1:0] field_write;
  logic [FIELDS-1:0] field_clock;
  logic [11:0]       shadow_src_width;
  logic [10:0]       shadow_out_width;
  logic [10:0]       shadow_out_height;
  logic [10:0]       shadow_origin_x;
  logic [15:0]       shadow_frac_x;
  logic [15:0]       shadow_frac_y;
  logic [16:0]       shadow_step_x;
  logic [16:0]       shadow_step_y;
  logic [23:0]       shadow_energy_min;
  logic [4:0]        shadow_coherence_min;
  logic [12:0]       shadow_alias_t1;
  logic [12:0]       shadow_alias_t2;
  logic [12:0]       shadow_alias_t3;
  bank_t             shadow;

  // every gate is open in reset, so that the registers behind it take their reset values even when
  // rst_n is low from the start and has no falling edge
  for (genvar field = 0; field < FIELDS; field++) begin : g_field_gate
    assign field_write[field] = write_valid && write_address == 8'(field);

    scl_clock_gate u_gate (
      .clk         (clk),
      .enable      (field_write[field] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (field_clock[field])
    );
  end

  always_ff @(posedge field_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_src_width <= RESET_BANK.src_width;
    end else begin
      shadow_src_width <= width_value;
    end
  end

  always_ff @(posedge field_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_src_height <= RESET_BANK.src_height;
    end else begin
      shadow_src_height <= src_height_value;
    end
  end

  always_ff @(posedge field_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_out_width <= RESET_BANK.out_width;
    end else begin
      shadow_out_width <= out_width_value;
    end
  end

  always_ff @(posedge field_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_out_height <= RESET_BANK.out_height;
    end else begin
      shadow_out_height <= out_height_value;
    end
  end

  always_ff @(posedge field_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_origin_x <= RESET_BANK.origin_x;
    end else begin
      shadow_origin_x <= write_data[10:0];
    end
  end

  always_ff @(posedge field_clock[5] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_origin_y <= RESET_BANK.origin_y;
    end else begin
      shadow_origin_y <= write_data[10:0];
    end
  end

  always_ff @(posedge field_clock[6] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_frac_x <= RESET_BANK.frac_x;
    end else begin
      shadow_frac_x <= write_data[15:0];
    end
  end

  always_ff @(posedge field_clock[7] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_frac_y <= RESET_BANK.frac_y;
    end else begin
      shadow_frac_y <= write_data[15:0];
    end
  end

  always_ff @(posedge field_clock[8] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_step_x <= RESET_BANK.step_x;
    end else begin
      shadow_step_x <= step_value;
    end
  end

  always_ff @(posedge field_clock[9] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_step_y <= RESET_BANK.step_y;
    end else begin
      shadow_step_y <= step_value;
    end
  end

  always_ff @(posedge field_clock[10] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_energy_min <= RESET_BANK.energy_min;
    end else begin
      shadow_energy_min <= write_data;
    end
  end

  always_ff @(posedge field_clock[11] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_coherence_min <= RESET_BANK.coherence_min;
    end else begin
      shadow_coherence_min <= coherence_value;
    end
  end

  always_ff @(posedge field_clock[12] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_alias_t1 <= RESET_BANK.alias_t1;
    end else begin
      shadow_alias_t1 <= write_data[12:0];
    end
  end

  always_ff @(posedge field_clock[13] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_alias_t2 <= RESET_BANK.alias_t2;
    end else begin
      shadow_alias_t2 <= write_data[12:0];
    end
  end

  always_ff @(posedge field_clock[14] or negedge rst_n) begin
    if (!rst_n) begin
      shadow_alias_t3 <= RESET_BANK.alias_t3;
    end else begin
      shadow_alias_t3 <= write_data[12:0];
    end
  end

  assign shadow_src_pairs = shadow_src_width[11:1];

  assign shadow = '{
    src_width:     shadow_src_width,
    src_height:    shadow_src_height,
    out_width:     shadow_out_width,
    out_height:    shadow_out_height,
    origin_x:      shadow_origin_x,
    origin_y:      shadow_origin_y,
    frac_x:        shadow_frac_x,
    frac_y:        shadow_frac_y,
    step_x:        shadow_step_x,
    step_y:        shadow_step_y,
    energy_min:    shadow_energy_min,
    coherence_min: shadow_coherence_min,
    alias_t1:      shadow_alias_t1,
    alias_t2:      shadow_alias_t2,
    alias_t3:      shadow_alias_t3
  };

  // shadow after this cycle's write, for the input side's look-ahead
  logic [11:0] width_next;
  logic [10:0] height_next;
  logic [10:0] origin_y_next;

  assign width_next = field_write[0] ? width_value : shadow_src_width;
  assign height_next = field_write[1] ? src_height_value : shadow_src_height;
  assign origin_y_next = field_write[5] ? write_data[10:0] : shadow_origin_y;
  assign shadow_row0_next = origin_y_next <= 11'd1 || height_next == 11'd1;
  assign shadow_pair_next = width_next == 12'd2;

  // pending bank
  logic  pending_seen;
  logic  opened_last;
  logic  take_hit;
  logic  pending_clock;
  bank_t pending;

  // frame_take answers the pending_full that the line buffer saw a cycle earlier, so a frame that
  // opened in that cycle is not the one taken
  assign take_hit = frame_take && pending_seen && !opened_last;
  assign pending_next = open_request || (!drop_request && !take_hit && pending_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_full <= 1'b0;
      pending_seen <= 1'b0;
      opened_last <= 1'b0;
    end else begin
      pending_full <= pending_next;
      pending_seen <= pending_full;
      opened_last <= open_request;
    end
  end

  scl_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (copy_request || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending <= RESET_BANK;
    end else begin
      pending <= shadow;
    end
  end

  assign pending_src_height = pending.src_height;
  assign pending_out_height = pending.out_height;
  assign pending_origin_y = pending.origin_y;
  assign pending_frac_y = pending.frac_y;
  assign pending_step_y = pending.step_y;

  // The output bank holds no ORIGIN_Y or FRAC_Y, because line 0 takes them from the pending bank.
  logic output_clock;

  scl_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((frame_take && pending_seen) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_src_width <= RESET_BANK.src_width;
      out_src_height <= RESET_BANK.src_height;
      out_out_width <= RESET_BANK.out_width;
      out_out_height <= RESET_BANK.out_height;
      out_origin_x <= RESET_BANK.origin_x;
      out_frac_x <= RESET_BANK.frac_x;
      out_step_x <= RESET_BANK.step_x;
      out_step_y <= RESET_BANK.step_y;
      out_energy_min <= RESET_BANK.energy_min;
      out_coherence_min <= RESET_BANK.coherence_min;
      out_alias_t1 <= RESET_BANK.alias_t1;
      out_alias_t2 <= RESET_BANK.alias_t2;
      out_alias_t3 <= RESET_BANK.alias_t3;
    end else begin
      out_src_width <= pending.src_width;
      out_src_height <= pending.src_height;
      out_out_width <= pending.out_width;
      out_out_height <= pending.out_height;
      out_origin_x <= pending.origin_x;
      out_frac_x <= pending.frac_x;
      out_step_x <= pending.step_x;
      out_step_y <= pending.step_y;
      out_energy_min <= pending.energy_min;
      out_coherence_min <= pending.coherence_min;
      out_alias_t1 <= pending.alias_t1;
      out_alias_t2 <= pending.alias_t2;
      out_alias_t3 <= pending.alias_t3;
    end
  end

  // reset loader
  logic [7:0] loader_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b1;
      loader_last <= 1'b0;
      loader_count <= '0;
    end else if (loading) begin
      loader_count <= loader_count + 8'd1;
      loader_last <= loader_count == 8'd254;
      if (loader_last) begin
        loading <= 1'b0;
      end
    end
  end

  // kernel index and the held half
  logic        data_write;
  logic        entry_write;
  logic [9:0]  kernel_index;
  logic [23:0] held_taps;
  logic        held_clock;

  assign data_write = write_valid && write_address == KERNEL_DATA;
  assign entry_write = data_write && kernel_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_index <= '0;
    end else if (write_valid && write_address == KERNEL_INDEX) begin
      kernel_index <= write_data[9:0];
    end else if (data_write) begin
      kernel_index <= kernel_index + 10'd1;
    end
  end

  scl_clock_gate u_held_gate (
    .clk         (clk),
    .enable      ((data_write && !kernel_index[0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock or negedge rst_n) begin
    if (!rst_n) begin
      held_taps <= '0;
    end else begin
      held_taps <= write_data;
    end
  end

  // kernel table writes
  logic [5:0] loader_phase;
  logic       kernel_clock;

  assign loader_phase = loader_count[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_write <= 1'b0;
      kernel_both <= 1'b0;
    end else begin
      kernel_write <= loading || entry_write;
      kernel_both <= loading;
    end
  end

  scl_clock_gate u_kernel_gate (
    .clk         (clk),
    .enable      (loading || entry_write),
    .test_enable (scan_en),
    .gated_clk   (kernel_clock)
  );

  // the loader's entry is the linear kernel (0, 1024 - 16p, 16p, 0)
  always_ff @(posedge kernel_clock or negedge rst_n) begin
    if (!rst_n) begin
      kernel_table <= 1'b0;
      kernel_entry <= '0;
      kernel_taps <= '0;
    end else if (loading) begin
      kernel_table <= 1'b0;
      kernel_entry <= loader_count;
      kernel_taps <= {12'd0, 2'd0, loader_phase, 4'd0, 12'd1024 - {2'd0, loader_phase, 4'd0}, 12'd0};
    end else begin
      kernel_table <= kernel_index[9];
      kernel_entry <= kernel_index[8:1];
      kernel_taps <= {write_data, held_taps};
    end
  end

endmodule
