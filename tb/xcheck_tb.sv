`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS = 6.1728;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_FROM = 2;
  localparam int LOADER_LIMIT = 400;
  localparam int RUN_CYCLES = 700;
  localparam int REPORT_LIMIT = 10;

  // frame and output geometry
  localparam int SOURCE_WIDTH = 8;
  localparam int SOURCE_HEIGHT = 4;
  localparam int OUTPUT_WIDTH = 8;
  localparam int OUTPUT_HEIGHT = 2;
  localparam int EXPECTED_PIXELS = OUTPUT_WIDTH * OUTPUT_HEIGHT;

  // every input starts unknown
  logic        vclk;
  logic        vrst_n;
  logic [31:0] s_axis_tdata;
  logic [1:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        vtg_line_start;
  logic        err_underrun;
  logic        err_strobe;
  logic        err_input;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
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

  // clock, unknown until the first half period
  initial begin
    vclk = 1'bx;
    #(PERIOD_NS / 2.0);
    forever begin
      vclk = 1'b0;
      #(PERIOD_NS / 2.0);
      vclk = 1'b1;
      #(PERIOD_NS / 2.0);
    end
  end

  // rising edges that see vrst_n released
  int edges = 0;
  int failures = 0;
  int pixels = 0;
  int image_pixels = 0;

  always @(posedge vclk) begin
    if (vrst_n === 1'b1) begin
      edges++;
    end
  end

  task automatic fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XCHECK FAIL edge=%0d time=%0t %s", edges, $time, text);
    end
  endtask

  // control outputs, and the pixel data, which is zero while m_axis_tvalid is low
  always @(negedge vclk) begin
    if (edges >= CHECK_FROM) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast})) begin
        fail($sformatf("s_axis_tready=%b m_axis_tvalid=%b m_axis_tuser=%b m_axis_tlast=%b",
                       s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast));
      end
      if ($isunknown({err_underrun, err_strobe, err_input})) begin
        fail($sformatf("err_underrun=%b err_strobe=%b err_input=%b", err_underrun, err_strobe, err_input));
      end
      if ($isunknown(m_axis_tdata)) begin
        fail($sformatf("m_axis_tdata=%h m_axis_tvalid=%b", m_axis_tdata, m_axis_tvalid));
      end
      if (m_axis_tvalid === 1'b1) begin
        pixels++;
        if (m_axis_tdata !== 16'h8010) begin
          image_pixels++;
        end
      end
    end
  end

  // one beat, held until it is accepted
  task automatic send(logic [1:0] tuser, logic tlast, logic [31:0] data);
    int waited;
    s_axis_tvalid = 1'b1;
    s_axis_tuser = tuser;
    s_axis_tlast = tlast;
    s_axis_tdata = data;
    waited = 0;
    do begin
      @(posedge vclk);
      waited++;
      if (waited > LOADER_LIMIT) begin
        fail("beat not accepted");
        finish_run();
      end
    end while (s_axis_tready !== 1'b1);
    @(negedge vclk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 2'b00;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
  endtask

  task automatic strobe();
    vtg_line_start = 1'b1;
    @(negedge vclk);
    vtg_line_start = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge vclk);
  endtask

  task automatic finish_run();
    $display("XCHECK SUMMARY edges=%0d pixels=%0d image_pixels=%0d failures=%0d", edges, pixels, image_pixels, failures);
    if (pixels != EXPECTED_PIXELS) begin
      failures++;
      $display("XCHECK FAIL %0d pixels sent, expected %0d", pixels, EXPECTED_PIXELS);
    end
    if (image_pixels == 0) begin
      failures++;
      $display("XCHECK FAIL no image pixel sent");
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("XCHECK FAIL");
      $fatal(1, "%0d unknown outputs or missing pixels", failures);
    end
  endtask

  initial begin
    // reset once a first rising edge has found everything unknown
    @(posedge vclk);
    @(negedge vclk);
    vrst_n = 1'b0;
    repeat (RESET_CYCLES - 1) @(negedge vclk);

    // legal idle inputs a cycle ahead of the release
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 2'b00;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    vtg_line_start = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    @(negedge vclk);
    vrst_n = 1'b1;

    // configuration packet, with one kernel entry rewritten as the loader left it
    send(2'b11, 1'b0, {8'h00, 24'(SOURCE_WIDTH)});
    send(2'b10, 1'b0, {8'h01, 24'(SOURCE_HEIGHT)});
    send(2'b10, 1'b0, {8'h02, 24'(OUTPUT_WIDTH)});
    send(2'b10, 1'b0, {8'h03, 24'(OUTPUT_HEIGHT)});
    send(2'b10, 1'b0, {8'h10, 24'h000000});
    send(2'b10, 1'b0, {8'h11, 12'd1024, 12'd0});
    send(2'b10, 1'b1, {8'h11, 24'h000000});

    // one frame of pixel pairs
    for (int row = 0; row < SOURCE_HEIGHT; row++) begin
      for (int pair = 0; pair < SOURCE_WIDTH / 2; pair++) begin
        send({1'b0, row == 0 && pair == 0}, pair == SOURCE_WIDTH / 2 - 1,
             {8'(100 + 16 * pair), 8'(40 + 30 * row + 8 * pair), 8'(120 - 10 * row), 8'(60 + 20 * row)});
      end
    end

    // two strobes for the gaps, a third that starts the frame, a fourth for line 1
    idle(10);
    strobe();
    idle(40);
    strobe();
    idle(100);
    strobe();
    idle(60);
    strobe();

    while (edges < RUN_CYCLES) begin
      @(negedge vclk);
    end
    finish_run();
  end

endmodule
