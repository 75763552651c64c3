module scl_blend (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pixel_valid,
  input  logic               pixel_first,
  input  logic               pixel_last,
  input  logic               pixel_frame,
  input  logic               pixel_black,
  input  logic [4:0]         coherence,
  input  logic signed [17:0] directional_value,
  input  logic signed [25:0] polyphase_luma,
  input  logic signed [25:0] polyphase_chroma,
  output logic [15:0]        m_axis_tdata,
  output logic               m_axis_tuser,
  output logic               m_axis_tlast,
  output logic               m_axis_tvalid,
  output logic               err_underrun
);

  localparam int STAGES = 8;

  // sideband at the pixel's pace
  logic [STAGES:1] valid;
  logic [STAGES:1] first;
  logic [STAGES:1] last;
  logic [STAGES:1] frame;
  logic [STAGES:1] black;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      last <= '0;
      frame <= '0;
      black <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], pixel_valid};
      first <= {first[STAGES-1:1], pixel_first};
      last <= {last[STAGES-1:1], pixel_last};
      frame <= {frame[STAGES-1:1], pixel_frame};
      black <= {black[STAGES-1:1], pixel_black};
    end
  end

  logic gated_clk;

  scl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (valid[STAGES-1]),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // coherence mix and chroma rounding
  logic signed [22:0] directional_part;
  logic signed [29:0] polyphase_part;
  logic        [7:0]  chroma;
  logic signed [11:0] chroma_rounded;

  assign chroma_rounded = 12'((27'(polyphase_chroma) + 27'sd8192) >>> 14);

  always_ff @(posedge gated_clk) begin
    directional_part <= $signed({1'b0, coherence}) * directional_value;
    polyphase_part <= $signed({1'b0, 5'd16 - coherence}) * polyphase_luma;
    chroma <= chroma_rounded[11] ? 8'd0 : (chroma_rounded > 12'sd255 ? 8'd255 : chroma_rounded[7:0]);
  end

  logic signed [31:0] mix;
  logic signed [13:0] luma_rounded;
  logic        [7:0]  luma;

  assign mix = 32'($signed({directional_part, 6'b000000})) + 32'(polyphase_part) + 32'sd131072;
  assign luma_rounded = 14'(mix >>> 18);
  assign luma = luma_rounded[13] ? 8'd0 : (luma_rounded > 14'sd255 ? 8'd255 : luma_rounded[7:0]);

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tvalid <= 1'b0;
      err_underrun <= 1'b0;
    end else begin
      if (!valid[STAGES]) begin
        m_axis_tdata <= '0;
      end else if (black[STAGES]) begin
        m_axis_tdata <= {8'd128, 8'd16};
      end else begin
        m_axis_tdata <= {chroma, luma};
      end
      m_axis_tuser <= valid[STAGES] && frame[STAGES];
      m_axis_tlast <= valid[STAGES] && last[STAGES];
      m_axis_tvalid <= valid[STAGES];
      err_underrun <= valid[STAGES] && first[STAGES] && black[STAGES];
    end
  end

endmodule
