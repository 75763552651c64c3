module scl_tensor #(
  parameter int DIRECTIONS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pixel_valid,
  input  logic [511:0] window_luma,
  input  logic [23:0]  energy_min,
  input  logic [4:0]   coherence_min,
  input  logic [12:0]  alias_t1,
  input  logic [12:0]  alias_t2,
  input  logic [12:0]  alias_t3,
  output logic [1:0]   bandwidth,
  output logic [3:0]   direction,
  output logic [4:0]   coherence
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

  // boundary k has the angle (2k - 1 + 2D) pi / D
  function automatic longint boundary_value(input int boundary, input bit sine);
    return cs_value(longint'(2 * boundary - 1 + 2 * DIRECTIONS), longint'(DIRECTIONS), sine);
  endfunction

  function automatic longint magnitude(input longint value);
    return value < 0 ? -value : value;
  endfunction

  // distinct magnitudes of all boundary cosines and sines, so that each product is built
  // once, with their count in the top six bits
  function automatic logic [32*15+5:0] magnitude_table();
    logic [32*15+5:0] table_bits;
    int count;
    logic found;
    longint value;
    table_bits = '0;
    count = 0;
    for (int boundary = 0; boundary < DIRECTIONS; boundary++) begin
      for (int part = 0; part < 2; part++) begin
        value = magnitude(boundary_value(boundary, part[0]));
        found = 1'b0;
        for (int entry = 0; entry < count; entry++) begin
          if (longint'(table_bits[entry * 15 +: 15]) == value) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          table_bits[count * 15 +: 15] = 15'(value);
          count = count + 1;
        end
      end
    end
    table_bits[32 * 15 +: 6] = 6'(count);
    return table_bits;
  endfunction

  function automatic int magnitude_index(input longint value);
    logic [32*15+5:0] table_bits;
    int index;
    table_bits = magnitude_table();
    index = 0;
    for (int entry = int'(table_bits[32 * 15 +: 6]) - 1; entry >= 0; entry--) begin
      if (longint'(table_bits[entry * 15 +: 15]) == magnitude(value)) begin
        index = entry;
      end
    end
    return index;
  endfunction

  localparam logic [32*15+5:0] MAGNITUDES = magnitude_table();
  localparam int COUNT = int'(MAGNITUDES[32 * 15 +: 6]);

  function automatic logic [7:0] distance(input logic [7:0] plus, input logic [7:0] minus);
    logic [8:0] forward;
    logic [7:0] backward;
    forward = {1'b0, plus} - {1'b0, minus};
    backward = minus - plus;
    return forward[8] ? backward : forward[7:0];
  endfunction

  function automatic logic [8:0] curvature(input logic [7:0] prior, input logic [7:0] middle, input logic [7:0] later);
    logic [9:0] forward;
    logic [8:0] backward;
    forward = {2'b00, prior} + {2'b00, later} - {1'b0, middle, 1'b0};
    backward = {middle, 1'b0} - {1'b0, prior} - {1'b0, later};
    return forward[9] ? backward : forward[8:0];
  endfunction

  logic       gated_clk;
  logic [6:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], pixel_valid};
    end
  end

  scl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pixel_valid | (|valid)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // patch P[i][j] is window row i, column 6 + j
  logic [7:0] patch [4][4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        patch[i][j] = window_luma[(i * 16 + 6 + j) * 8 +: 8];
      end
    end
  end

  // The tensor is formed from the diagonal differences u = P[i+1][j+1] - P[i][j] and
  // w = P[i][j+1] - P[i+1][j]. Since gx = u + w and gy = u - w, a = 4 sum(uw),
  // b = 2 sum(u^2 - w^2) and T = 2 sum(u^2 + w^2), which needs one product fewer per site.
  logic [7:0] main_s1 [9];
  logic [7:0] anti_s1 [9];
  logic [8:0] negative_s1;
  logic [8:0] curvature_s1 [16];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        main_s1[i * 3 + j] <= distance(patch[i + 1][j + 1], patch[i][j]);
        anti_s1[i * 3 + j] <= distance(patch[i][j + 1], patch[i + 1][j]);
        negative_s1[i * 3 + j] <= (patch[i + 1][j + 1] < patch[i][j]) != (patch[i][j + 1] < patch[i + 1][j]);
      end
    end
  end

  // alias curvatures, along rows then along columns
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 1; j < 3; j++) begin
        curvature_s1[i * 2 + j - 1] <= curvature(patch[i][j - 1], patch[i][j], patch[i][j + 1]);
      end
    end
    for (int i = 1; i < 3; i++) begin
      for (int j = 0; j < 4; j++) begin
        curvature_s1[8 + (i - 1) * 4 + j] <= curvature(patch[i - 1][j], patch[i][j], patch[i + 1][j]);
      end
    end
  end

  // site products
  logic [15:0] main_square_s2 [9];
  logic [15:0] anti_square_s2 [9];
  logic [15:0] cross_s2 [9];
  logic [8:0]  negative_s2;

  always_ff @(posedge gated_clk) begin
    for (int site = 0; site < 9; site++) begin
      main_square_s2[site] <= main_s1[site] * main_s1[site];
      anti_square_s2[site] <= anti_s1[site] * anti_s1[site];
      cross_s2[site] <= main_s1[site] * anti_s1[site];
    end
    negative_s2 <= negative_s1;
  end

  // bandwidth
  logic [12:0] alias_score;

  always_comb begin
    alias_score = '0;
    for (int part = 0; part < 16; part++) begin
      alias_score = alias_score + 13'(curvature_s1[part]);
    end
  end

  always_ff @(posedge gated_clk) begin
    bandwidth <= {1'b0, alias_score > alias_t1} + {1'b0, alias_score > alias_t2} + {1'b0, alias_score > alias_t3};
  end

  // sums over the nine sites, a negative cross term as its complement plus one
  logic        [19:0] main_sum_s3;
  logic        [19:0] anti_sum_s3;
  logic signed [20:0] cross_sum_s3;

  always_ff @(posedge gated_clk) begin
    logic [19:0] main_sum;
    logic [19:0] anti_sum;
    logic [20:0] cross_sum;
    main_sum = '0;
    anti_sum = '0;
    cross_sum = '0;
    for (int site = 0; site < 9; site++) begin
      cross_sum = cross_sum + 21'(negative_s2[site]);
      main_sum = main_sum + 20'(main_square_s2[site]);
      anti_sum = anti_sum + 20'(anti_square_s2[site]);
      cross_sum = cross_sum + (negative_s2[site] ? ~21'(cross_s2[site]) : 21'(cross_s2[site]));
    end
    main_sum_s3 <= main_sum;
    anti_sum_s3 <= anti_sum;
    cross_sum_s3 <= cross_sum;
  end

  // trace, magnitudes and the energy test
  logic        [20:0] trace_s4;
  logic signed [20:0] skew_s4;
  logic signed [20:0] cross_s4;
  logic        [20:0] alpha_s4;
  logic        [19:0] beta_s4;
  logic               energy_s4;

  always_ff @(posedge gated_clk) begin
    logic [20:0] forward;
    logic [19:0] backward;
    forward = {1'b0, main_sum_s3} - {1'b0, anti_sum_s3};
    backward = anti_sum_s3 - main_sum_s3;
    trace_s4 <= 21'(main_sum_s3) + 21'(anti_sum_s3);
    skew_s4 <= forward;
    cross_s4 <= cross_sum_s3;
    alpha_s4 <= cross_sum_s3[20] ? 21'(-cross_sum_s3) << 1 : 21'(cross_sum_s3) << 1;
    beta_s4 <= forward[20] ? backward : forward[19:0];
    energy_s4 <= {3'b000, main_sum_s3, 1'b0} + {3'b000, anti_sum_s3, 1'b0} >= {1'b0, energy_min};
  end

  // With alpha = |a| / 2 and beta = |b| / 2, M = max(|a|, |b|) + min(|a|, |b|) / 2 is
  // alpha + beta + max(alpha, beta). Both candidate sums are formed before the compare settles.
  logic [22:0] strength_s5;
  logic [20:0] trace_s5;
  logic        energy_s5;

  always_ff @(posedge gated_clk) begin
    strength_s5 <= alpha_s4 >= 21'(beta_s4) ? {1'b0, alpha_s4, 1'b0} + 23'(beta_s4) : 23'(alpha_s4) + {2'b00, beta_s4, 1'b0};
    trace_s5 <= trace_s4;
    energy_s5 <= energy_s4;
  end

  // products of the tensor terms with each distinct boundary magnitude
  logic signed [35:0] cross_product_s5 [COUNT];
  logic signed [35:0] skew_product_s5 [COUNT];

  for (genvar entry = 0; entry < COUNT; entry++) begin : g_magnitude
    localparam logic signed [15:0] SCALE = {1'b0, MAGNITUDES[entry * 15 +: 15]};

    always_ff @(posedge gated_clk) begin
      cross_product_s5[entry] <= cross_s4 * SCALE;
      skew_product_s5[entry] <= skew_s4 * SCALE;
    end
  end

  // half-plane test against each boundary: eb * ck - ea * sk, which is
  // 2 (2 cross sk - skew ck), must not be negative
  logic [DIRECTIONS-1:0] side;

  for (genvar boundary = 0; boundary < DIRECTIONS; boundary++) begin : g_boundary
    localparam longint COSINE = boundary_value(boundary, 1'b0);
    localparam longint SINE = boundary_value(boundary, 1'b1);
    localparam int COSINE_INDEX = magnitude_index(COSINE);
    localparam int SINE_INDEX = magnitude_index(SINE);

    logic signed [37:0] sine_term;
    logic signed [37:0] cosine_term;

    assign sine_term = SINE < 0 ? -(38'(cross_product_s5[SINE_INDEX]) <<< 1) : 38'(cross_product_s5[SINE_INDEX]) <<< 1;
    assign cosine_term = COSINE < 0 ? -38'(skew_product_s5[COSINE_INDEX]) : 38'(skew_product_s5[COSINE_INDEX]);
    assign side[boundary] = sine_term >= cosine_term;
  end

  // coherence steps
  logic [16:1] above_s6;
  logic        energy_s6;

  always_ff @(posedge gated_clk) begin
    for (int step = 1; step <= 16; step++) begin
      above_s6[step] <= {strength_s5, 3'b000} >= 26'(step) * 26'(trace_s5);
    end
    energy_s6 <= energy_s5;
  end

  // direction, the first boundary whose successor fails
  logic [3:0] edge_direction;

  always_comb begin
    edge_direction = '0;
    for (int boundary = DIRECTIONS - 1; boundary >= 0; boundary--) begin
      if (side[boundary] && !side[(boundary + 1) % DIRECTIONS]) begin
        edge_direction = 4'(boundary);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    direction <= edge_direction;
  end

  // the steps form a thermometer code, so the count reaches the minimum when that step is set
  logic [4:0] steps;
  logic       enough;

  always_comb begin
    steps = '0;
    for (int step = 1; step <= 16; step++) begin
      steps = steps + 5'(above_s6[step]);
    end
    enough = coherence_min == 5'd0;
    for (int step = 1; step <= 16; step++) begin
      if (coherence_min == 5'(step)) begin
        enough = above_s6[step];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    coherence <= (energy_s6 && enough) ? steps : 5'd0;
  end

endmodule
