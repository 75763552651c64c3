module scl_interpolator #(
  parameter int DIRECTION  = 1,
  parameter int DIRECTIONS = 12
) (
  input  logic               clk,
  // the horizontal interpolator reads only the top bit of the line phase and no pixel phase
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]         line_phase,
  input  logic [5:0]         pixel_phase_x,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [511:0]       window,
  input  logic [27:0]        weights,
  output logic signed [17:0] value
);

  // cosine or sine of pi * num / den, scaled by 16384
  function automatic longint cs_value(input longint num, input longint den, input bit sine);
    longint angle;
    longint sign;
    longint x;
    longint x2;
    longint term;
    longint sum;
    angle = num % (2 * den);
    sign = 1;
    if (angle > den) begin
      angle = angle - den;
      sign = -1;
    end
    x = (52707379 * angle) / den;
    x2 = (x * x) >>> 24;
    term = sine ? x : (longint'(1) << 24);
    sum = 0;
    for (int i = 1; i <= 12; i++) begin
      if (i % 2 == 1) begin
        sum = sum + term;
      end else begin
        sum = sum - term;
      end
      if (sine) begin
        term = ((term * x2) >>> 24) / ((2 * i) * (2 * i + 1));
      end else begin
        term = ((term * x2) >>> 24) / ((2 * i - 1) * (2 * i));
      end
    end
    return (sign * sum + 512) >>> 10;
  endfunction

  // slope of the edge in columns per row, 8 fraction bits
  function automatic longint slope(input longint step, input longint steps);
    longint cosine;
    longint sine;
    longint size;
    cosine = cs_value(step, steps, 1'b0);
    sine = cs_value(step, steps, 1'b1);
    size = ((cosine < 0 ? -cosine : cosine) * 256 + sine / 2) / sine;
    if (size > 2047) begin
      size = 2047;
    end
    return cosine > 0 ? size : (cosine < 0 ? -size : 0);
  endfunction

  // window column of a tap before clamping, for one pixel and line phase
  function automatic longint reach(input longint row, input longint pixel, input longint line);
    return 7 + ((pixel * 256 + ((row - 1) * 64 - line) * slope(longint'(DIRECTION), longint'(DIRECTIONS)) + 8192) >>> 14);
  endfunction

  function automatic int clamp_column(input longint column);
    return column < 0 ? 0 : (column > 15 ? 15 : int'(column));
  endfunction

  // the position is linear in both phases, so the corners bound the columns a tap can reach
  function automatic int first_column(input longint row);
    longint low;
    low = reach(row, 0, 0);
    for (int corner = 1; corner < 4; corner++) begin
      if (reach(row, corner[0] ? 63 : 0, corner[1] ? 63 : 0) < low) begin
        low = reach(row, corner[0] ? 63 : 0, corner[1] ? 63 : 0);
      end
    end
    return clamp_column(low);
  endfunction

  function automatic int last_column(input longint row);
    longint high;
    high = reach(row, 0, 0);
    for (int corner = 1; corner < 4; corner++) begin
      if (reach(row, corner[0] ? 63 : 0, corner[1] ? 63 : 0) > high) begin
        high = reach(row, corner[0] ? 63 : 0, corner[1] ? 63 : 0);
      end
    end
    return clamp_column(high);
  endfunction

  logic [7:0] taps_s2 [4];

  if (DIRECTION == 0) begin : g_horizontal

    // window row 1 or 2, columns 6 to 9
    always_ff @(posedge clk) begin
      for (int tap = 0; tap < 4; tap++) begin
        taps_s2[tap] <= line_phase[5] ? window[(32 + 6 + tap) * 8 +: 8] : window[(16 + 6 + tap) * 8 +: 8];
      end
    end

  end else begin : g_sloped

    localparam logic signed [11:0] SLOPE = 12'(slope(longint'(DIRECTION), longint'(DIRECTIONS)));

    // The line terms are recomputed on every enabled clock from the static line phase,
    // so they need no load enables. The first pixel comes at least three cycles after
    // the phase is captured.
    logic signed [17:0] line_offset;

    always_ff @(posedge clk) begin
      line_offset <= $signed({1'b0, line_phase}) * SLOPE;
    end

    for (genvar row = 0; row < 4; row++) begin : g_row
      localparam logic signed [19:0] ROW_BASE = 20'(8192 + (row - 1) * 64 * slope(longint'(DIRECTION), longint'(DIRECTIONS)));
      localparam int FIRST = first_column(row);
      localparam int LAST = last_column(row);

      logic signed [19:0] position;
      logic signed [5:0]  column;
      logic [3:0]         column_base;
      logic               column_step;
      logic [5:0]         column_fraction;
      logic [3:0]         column_s1;

      assign position = ROW_BASE - 20'(line_offset);
      assign column = 6'sd7 + 6'(position >>> 14);

      // columns count from the first one the tap can reach
      always_ff @(posedge clk) begin
        column_base <= column < 6'(FIRST) ? 4'd0 : (column > 6'(LAST) ? 4'(LAST - FIRST) : 4'(column - 6'(FIRST)));
        column_step <= column >= 6'(FIRST) && column < 6'(LAST);
        column_fraction <= position[13:8];
      end

      // tap select, column in the first stage and sample in the second
      always_ff @(posedge clk) begin
        column_s1 <= column_base + 4'(column_step && ({1'b0, pixel_phase_x} + {1'b0, column_fraction} >= 7'd64));
      end

      always_ff @(posedge clk) begin
        taps_s2[row] <= window[(row * 16 + FIRST) * 8 +: 8];
        for (int offset = 1; offset <= LAST - FIRST; offset++) begin
          if (column_s1 == 4'(offset)) begin
            taps_s2[row] <= window[(row * 16 + FIRST + offset) * 8 +: 8];
          end
        end
      end
    end

  end

  // weighted sum, with w0 and w3 as magnitudes because they are never positive
  always_ff @(posedge clk) begin
    value <= $signed({2'b00, 16'(weights[13:5] * taps_s2[1])}) + $signed({2'b00, 16'(weights[22:14] * taps_s2[2])})
           - $signed({5'b00000, 13'(weights[4:0] * taps_s2[0])}) - $signed({5'b00000, 13'(weights[27:23] * taps_s2[3])});
  end

endmodule
