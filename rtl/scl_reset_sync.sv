module scl_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // The scan bypass is one multiplexer cell, because a choice built of gates can glitch the reset
  // when scan_mode and an input change together.
  sg13g2_mux2_1 u_bypass (
    .A0 (stages[1]),
    .A1 (async_rst_n),
    .S  (scan_mode),
    .X  (rst_n)
  );

endmodule
