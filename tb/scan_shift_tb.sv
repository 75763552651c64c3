`timescale 1ns/1ps

module scan_shift_tb;

  // Each chain's length comes from plusargs that tb/scan_trace.py writes: +netlist_length_N, traced
  // in the netlist from scan_in[N] to scan_out[N] (-1 where the netlist does not lead there), and
  // +map_length_N, from the scan map (-1 where the map has no chain N).
  parameter int MARGIN = 256;

  localparam real PERIOD_NS = 20.0;
  localparam int CHAINS = 16;
  localparam int MIN_OVERLAP = 64;

  logic        vclk = 1'b0;
  logic        vrst_n = 1'b1;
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
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  always #(PERIOD_NS / 2.0) vclk = ~vclk;

  int netlist_length [CHAINS];
  int map_length [CHAINS];
  int cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [31:0] state [CHAINS];

  // xorshift32, one stream a chain
  function automatic logic [31:0] step(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // true when scan_out[chain] repeats scan_in[source] after delay cycles
  function automatic bit follows(int chain, int source, int delay);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== sent[cycle - delay][source]) return 0;
    end
    return 1;
  endfunction

  initial begin
    int failures;
    int longest;
    int map_longest;
    int map_shortest;

    longest = 0;
    map_longest = 0;
    map_shortest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("netlist_length_%0d=%%d", chain), netlist_length[chain])
          || !$value$plusargs($sformatf("map_length_%0d=%%d", chain), map_length[chain])) begin
        $fatal(1, "no +netlist_length_%0d or +map_length_%0d: tb/scan_trace.py writes them", chain, chain);
      end
      if (netlist_length[chain] > longest) longest = netlist_length[chain];
      if (map_length[chain] > longest) longest = map_length[chain];
      if (chain == 0 || map_length[chain] > map_longest) map_longest = map_length[chain];
      if (chain == 0 || map_length[chain] < map_shortest) map_shortest = map_length[chain];
    end
    cycles = longest + MARGIN;
    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1) ^ 32'h5bd1e995;
    end

    // shift, with scan_out sampled before each new scan_in
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge vclk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = step(state[chain]);
        sent[cycle][chain] = state[chain][0];
      end
      scan_in = sent[cycle];
    end

    $display("shifted %0d cycles at %0.1f ns, scan map chains of %0d to %0d flip-flops", cycles, PERIOD_NS, map_shortest, map_longest);
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string problems;
      int length;
      int first_unknown;
      int hits;
      int ones;
      int flushed;

      // measured length: every delay at which the chain repeats its own input
      length = -1;
      hits = 0;
      for (int delay = 0; delay <= cycles - MIN_OVERLAP; delay++) begin
        if (follows(chain, chain, delay)) begin
          if (hits == 0) length = delay;
          hits++;
        end
      end

      // the chain is flushed after its length in the netlist, or in the map where the netlist has none
      flushed = netlist_length[chain] >= 0 ? netlist_length[chain] : map_length[chain] >= 0 ? map_length[chain] : cycles;
      first_unknown = -1;
      ones = 0;
      for (int cycle = flushed; cycle < cycles; cycle++) begin
        if ($isunknown(seen[cycle][chain])) begin
          if (first_unknown < 0) first_unknown = cycle;
        end else if (seen[cycle][chain]) begin
          ones++;
        end
      end

      // the shift, the netlist and the scan map must agree on the length
      problems = "";
      if (netlist_length[chain] < 0) begin
        problems = {problems, $sformatf(", no path from scan_in[%0d] to scan_out[%0d] in the netlist", chain, chain)};
      end
      if (map_length[chain] < 0) begin
        problems = {problems, ", not in the scan map"};
      end
      if (hits == 0) begin
        problems = {problems, ", own pattern not found"};
      end else if (hits > 1) begin
        problems = {problems, $sformatf(", own pattern at %0d delays", hits)};
      end else begin
        if (netlist_length[chain] >= 0 && length != netlist_length[chain]) begin
          problems = {problems, $sformatf(", length %0d, %0d in the netlist", length, netlist_length[chain])};
        end
        if (map_length[chain] >= 0 && length != map_length[chain]) begin
          problems = {problems, $sformatf(", length %0d, %0d in the scan map", length, map_length[chain])};
        end
      end
      if (first_unknown >= 0) begin
        problems = {problems, $sformatf(", unknown from cycle %0d", first_unknown)};
      end else if (hits == 0 && (ones == 0 || ones == cycles - flushed)) begin
        problems = {problems, $sformatf(", stuck at %0d", ones != 0)};
      end

      // where the output comes from otherwise
      for (int source = 0; source < CHAINS; source++) begin
        if (source == chain) continue;
        for (int delay = 0; delay <= cycles - MIN_OVERLAP; delay++) begin
          if (follows(chain, source, delay)) begin
            problems = {problems, $sformatf(", carries scan_in[%0d] after %0d cycles", source, delay)};
          end
        end
      end

      if (problems == "") begin
        $display("chain %2d: length %0d, ok", chain, length);
      end else begin
        failures++;
        $display("chain %2d: %s", chain, problems.substr(2, problems.len() - 1));
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
