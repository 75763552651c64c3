module scl_steering #(
  parameter int DIRECTIONS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pixel_valid,
  input  logic [5:0]         pixel_phase_x,
  input  logic [511:0]       window_luma,
  input  logic [5:0]         line_phase_y,
  input  logic               line_prepare,
  input  logic [3:0]         direction,
  output logic signed [17:0] directional_value
);

  // Catmull-Rom weights of every phase as {-w3, w2, w1, -w0} in 5, 9, 9 and 5 bits
  function automatic logic [64*28-1:0] weight_table();
    logic [64*28-1:0] table_bits;
    longint cubic;
    longint square;
    longint w0;
    longint w2;
    longint w3;
    for (int phase = 0; phase < 64; phase++) begin
      cubic = longint'(phase) * phase * phase;
      square = longint'(phase) * phase;
      w0 = (-cubic + 128 * square - 4096 * phase + 1024) >>> 11;
      w2 = (-3 * cubic + 256 * square + 4096 * phase + 1024) >>> 11;
      w3 = (cubic - 64 * square + 1024) >>> 11;
      table_bits[phase * 28 +: 28] = {5'(-w3), 9'(w2), 9'(256 - w0 - w2 - w3), 5'(-w0)};
    end
    return table_bits;
  endfunction

  localparam logic [64*28-1:0] WEIGHTS = weight_table();

  logic       gated_clk;
  logic [6:1] valid;
  logic [2:1] prepare;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      prepare <= '0;
    end else begin
      valid <= {valid[5:1], pixel_valid};
      prepare <= {prepare[1], line_prepare};
    end
  end

  scl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pixel_valid | (|valid) | line_prepare | (|prepare)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // line phase and its weights
  logic [5:0]  line_phase;
  logic [27:0] line_weights;

  always_ff @(posedge gated_clk) begin
    if (line_prepare) begin
      line_phase <= line_phase_y;
      line_weights <= WEIGHTS[line_phase_y * 28 +: 28];
    end
  end

  // Each bit of the window drives one flip-flop here, and the copy fans out to
  // every interpolator inside the unit.
  logic [511:0] window_s1;
  logic [5:0]   phase_x_s1;
  logic [27:0]  pixel_weights_s2;

  always_ff @(posedge gated_clk) begin
    window_s1 <= window_luma;
    phase_x_s1 <= pixel_phase_x;
    pixel_weights_s2 <= WEIGHTS[phase_x_s1 * 28 +: 28];
  end

  // one interpolator per direction
  logic signed [17:0] value_s3 [DIRECTIONS];
  logic signed [17:0] value_s4 [DIRECTIONS];
  logic signed [17:0] value_s5 [DIRECTIONS];
  logic signed [17:0] value_s6 [DIRECTIONS];

  for (genvar step = 0; step < DIRECTIONS; step++) begin : g_direction
    logic [27:0] weights;

    // A local copy of the line weights keeps the shared register from driving
    // every multiplier. It is reloaded while the line phase settles.
    if (step == 0) begin : g_pixel
      assign weights = pixel_weights_s2;
    end else begin : g_line
      always_ff @(posedge gated_clk) begin
        weights <= line_weights;
      end
    end

    scl_interpolator #(
      .DIRECTION  (step),
      .DIRECTIONS (DIRECTIONS)
    ) u_interpolator (
      .clk           (gated_clk),
      .line_phase    (line_phase),
      .pixel_phase_x (pixel_phase_x),
      .window        (window_s1),
      .weights       (weights),
      .value         (value_s3[step])
    );
  end

  // values wait for the tensor direction
  always_ff @(posedge gated_clk) begin
    value_s4 <= value_s3;
    value_s5 <= value_s4;
    value_s6 <= value_s5;
  end

  logic signed [17:0] selected;

  always_comb begin
    selected = value_s6[0];
    for (int step = 1; step < DIRECTIONS; step++) begin
      if (direction == 4'(step)) begin
        selected = value_s6[step];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    directional_value <= selected;
  end

endmodule
