// Shift-mode flush of every scan chain of a stitched netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real PIX_PERIOD_NS = 9.8;
  localparam int SEGMENTS = 4;
  localparam int MISMATCH_LIMIT = 10;

  // Ports
  logic        clk_pix = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [23:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         m_axis_tvalid;
  wire  [95:0] m_axis_tdata;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  wire  [2:0]  stat_err;
  logic        clk_scan = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  dmsc dut (
    .clk_pix       (clk_pix),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .stat_err      (stat_err),
    .clk_scan      (clk_scan),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  logic scan_clock_on = 1'b0;

  always #(PIX_PERIOD_NS / 2) clk_pix = ~clk_pix;

  always begin
    #(SCAN_PERIOD_NS / 2);
    if (scan_clock_on)
      clk_scan = ~clk_scan;
  end

  // Chain lengths and polarity from the netlist, one value per chain
  int chain_length [CHAINS];
  bit chain_inverting [CHAINS];

  function automatic void read_list(string name, output int values [CHAINS], output bit complete);
    string text;
    int count = 0;
    int value = 0;
    bit digits = 1'b0;
    complete = 1'b0;
    if (!$value$plusargs({name, "=%s"}, text))
      return;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        value = value * 10 + (text[i] - "0");
        digits = 1'b1;
      end else if (i == text.len() || text[i] == ",") begin
        if (!digits || count >= CHAINS)
          return;
        values[count] = value;
        count++;
        value = 0;
        digits = 1'b0;
      end else begin
        return;
      end
    end
    complete = (count == CHAINS);
  endfunction

  // Patterns: zeros, ones, alternating and random, each longer than the chain
  int segment_length [CHAINS];
  bit pattern [CHAINS][$];

  // xorshift32, so the pattern is the same in every simulator
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void build_patterns(int seed);
    int unsigned state = 32'h9E3779B9 ^ seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      segment_length[chain] = chain_length[chain] + 17;
      pattern[chain].delete();
      for (int segment = 0; segment < SEGMENTS; segment++)
        for (int bit_index = 0; bit_index < segment_length[chain]; bit_index++)
          case (segment)
            0: pattern[chain].push_back(1'b0);
            1: pattern[chain].push_back(1'b1);
            2: pattern[chain].push_back(bit_index[0]);
            default: pattern[chain].push_back(next_random(state) >> 31);
          endcase
    end
  endfunction

  // Shift and compare
  int mismatches [CHAINS];
  int compared [CHAINS];
  int total_mismatches = 0;

  initial begin
    int lengths [CHAINS];
    int inversions [CHAINS];
    bit complete;
    int seed;
    int cycles;

    seed = 1;
    cycles = 0;
    read_list("chain_lengths", lengths, complete);
    if (!complete) begin
      $display("SCAN FAIL: +chain_lengths must give %0d lengths", CHAINS);
      $fatal(1);
    end
    read_list("chain_inversions", inversions, complete);
    if (!complete) begin
      $display("SCAN FAIL: +chain_inversions must give %0d values", CHAINS);
      $fatal(1);
    end
    void'($value$plusargs("pattern_seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 1) begin
        $display("SCAN FAIL: chain %0d has no length", chain);
        $fatal(1);
      end
      chain_length[chain] = lengths[chain];
      chain_inverting[chain] = (inversions[chain] != 0);
      if (chain_length[chain] + SEGMENTS * (chain_length[chain] + 17) > cycles)
        cycles = chain_length[chain] + SEGMENTS * (chain_length[chain] + 17);
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    build_patterns(seed);

    // Enter test mode under reset, then release it for shifting, since in
    // test mode rst_n reaches the control registers directly.
    #(5 * PIX_PERIOD_NS);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(2 * SCAN_PERIOD_NS);
    rst_n = 1'b1;
    #(2 * SCAN_PERIOD_NS);
    scan_clock_on = 1'b1;

    // Inputs change on the falling edge; scan_out is read just before the
    // rising edge. Bit j of a pattern is driven before edge j and leaves
    // before edge j + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (cycle < pattern[chain].size()) ? pattern[chain][cycle] : 1'b0;
      #(SCAN_PERIOD_NS / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - chain_length[chain];
        if (source >= 0 && source < pattern[chain].size()) begin
          logic expected;
          expected = pattern[chain][source] ^ chain_inverting[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            total_mismatches++;
            if (mismatches[chain] <= MISMATCH_LIMIT)
              $display("chain %0d: shift %0d, bit %0d of the pattern: scan_out %b, expected %b",
                       chain, cycle, source, scan_out[chain], expected);
          end
        end
      end
    end

    // Summary
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches",
               chain, chain_length[chain], compared[chain], mismatches[chain]);
    for (int chain = 0; chain < CHAINS; chain++)
      if (compared[chain] != SEGMENTS * segment_length[chain]) begin
        $display("SCAN FAIL: chain %0d compared %0d bits of %0d", chain, compared[chain],
                 SEGMENTS * segment_length[chain]);
        $fatal(1);
      end
    if (total_mismatches != 0) begin
      $display("SCAN FAIL: %0d mismatches", total_mismatches);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
