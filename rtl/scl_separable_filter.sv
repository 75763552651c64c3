module scl_separable_filter (
  input  logic               clk,
  input  logic [127:0]       patch,
  input  logic [47:0]        vertical_kernel,
  input  logic [47:0]        horizontal_kernel,
  output logic signed [25:0] result
);

  // vertical products, tap t in kernel bits 12t + 11 to 12t
  logic signed [19:0] product_s4 [4][4];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        product_s4[row][column] <= $signed(vertical_kernel[row * 12 +: 12]) * $signed({1'b0, patch[(row * 4 + column) * 8 +: 8]});
      end
    end
  end

  // columns in 8.4, rounded half up and clamped
  logic [11:0] column_s5 [4];

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      logic signed [21:0] sum;
      logic signed [15:0] rounded;
      sum = 22'(product_s4[0][column]) + 22'(product_s4[1][column]) + 22'(product_s4[2][column]) + 22'(product_s4[3][column]) + 22'sd32;
      rounded = 16'(sum >>> 6);
      column_s5[column] <= rounded[15] ? 12'd0 : (rounded > 16'sd4095 ? 12'd4095 : rounded[11:0]);
    end
  end

  // horizontal products and sum
  logic signed [23:0] product_s6 [4];

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      product_s6[column] <= $signed(horizontal_kernel[column * 12 +: 12]) * $signed({1'b0, column_s5[column]});
    end
  end

  always_ff @(posedge clk) begin
    result <= 26'(product_s6[0]) + 26'(product_s6[1]) + 26'(product_s6[2]) + 26'(product_s6[3]);
  end

endmodule
