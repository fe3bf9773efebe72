// Unknown outputs after a minimum reset from an unknown start state

`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 9.8;
  localparam int BEATS = 1024;
  localparam int LINE_PERIOD = 1024;
  localparam int FRAME_LINES = 16;
  localparam int K = 58;
  localparam int IDLE_CLOCKS = 3000;
  localparam int INPUT_LINES = 4;
  localparam logic [23:0] PACKET_KEY = 24'hC5A3E9;
  localparam int REPORT_LIMIT = 10;

  // Ports
  logic        clk_pix = 1'b0;
  logic        rst_n = 1'b1;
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

  always #(PERIOD_NS / 2) clk_pix = ~clk_pix;

  // Clock count and reset progress
  int clock = 0;
  int reset_edges = 0;
  bit reset_begun = 1'b0;
  bit reset_clocked = 1'b0;

  always @(posedge clk_pix) begin
    clock++;
    if (rst_n === 1'b0)
      reset_edges++;
    if (reset_begun)
      reset_clocked = 1'b1;
  end

  // The design's own assertions are disabled by reset only, so they are held
  // off until reset has begun; before that every register is unknown.
  initial
    $assertoff(0, dut);

  // Unknown check, halfway through each clock. The valid, user, last and
  // error outputs clear as rst_n falls; the data clears at the first edge
  // with rst_n low.
  int unknown_clocks = 0;
  int checked_clocks = 0;
  int valid_beats = 0;

  task automatic report_unknown(string port, logic [95:0] value);
    unknown_clocks++;
    if (unknown_clocks <= REPORT_LIMIT)
      $display("clock %0d: %s is %h", clock, port, value);
  endtask

  always @(negedge clk_pix) begin
    if (reset_begun) begin
      checked_clocks++;
      if ($isunknown(m_axis_tvalid))
        report_unknown("m_axis_tvalid", 96'(m_axis_tvalid));
      else if ($isunknown(m_axis_tuser))
        report_unknown("m_axis_tuser", 96'(m_axis_tuser));
      else if ($isunknown(m_axis_tlast))
        report_unknown("m_axis_tlast", 96'(m_axis_tlast));
      else if ($isunknown(stat_err))
        report_unknown("stat_err", 96'(stat_err));
      else if ($isunknown(scan_out))
        report_unknown("scan_out", 96'(scan_out));
      else if (reset_clocked && $isunknown(m_axis_tdata))
        report_unknown("m_axis_tdata", m_axis_tdata);
      if (m_axis_tvalid === 1'b1)
        valid_beats++;
    end
  end

  // Stimulus
  int unsigned random_state = 32'h2545F491;

  function automatic logic [11:0] next_pixel();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[11:0];
  endfunction

  task automatic drive(logic valid, logic user, logic last, logic [23:0] data);
    s_axis_tvalid <= valid;
    s_axis_tuser <= user;
    s_axis_tlast <= last;
    s_axis_tdata <= data;
    @(posedge clk_pix);
  endtask

  task automatic idle(int clocks);
    repeat (clocks)
      drive(1'b0, 1'b0, 1'b0, '0);
  endtask

  initial begin
    int frame_start;
    int last_beat;

    // Unknown start, clock running
    repeat (4) @(posedge clk_pix);

    // Minimum reset: rst_n low at exactly two edges
    #(PERIOD_NS / 4);
    rst_n = 1'b0;
    reset_begun = 1'b1;
    $asserton(0, dut);
    repeat (2) @(posedge clk_pix);
    #(PERIOD_NS / 4);
    rst_n = 1'b1;

    // Idle, then a configuration packet
    @(posedge clk_pix);
    idle(IDLE_CLOCKS);
    drive(1'b1, 1'b0, 1'b0, PACKET_KEY);
    drive(1'b1, 1'b0, 1'b0, {8'h01, 16'(FRAME_LINES)});
    drive(1'b1, 1'b0, 1'b0, {8'h02, 16'(LINE_PERIOD)});
    drive(1'b1, 1'b0, 1'b0, {8'h03, 16'd16});
    drive(1'b1, 1'b0, 1'b1, {8'h04, 16'd64});
    idle(16);

    // A frame's first lines; the block fills the rest
    frame_start = clock + 1;
    for (int line = 0; line < INPUT_LINES; line++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        logic [11:0] first_pixel;
        first_pixel = next_pixel();
        drive(1'b1, line == 0 && beat == 0, beat == BEATS - 1, {next_pixel(), first_pixel});
      end
      idle(LINE_PERIOD - BEATS);
    end

    // Through the frame's last output row
    last_beat = frame_start + (FRAME_LINES + 11) * LINE_PERIOD + K + BEATS - 1;
    idle(last_beat - clock + 64);

    // Summary
    $display("reset edges %0d, clocks checked %0d, unknown at %0d, valid beats %0d",
             reset_edges, checked_clocks, unknown_clocks, valid_beats);
    if (unknown_clocks != 0) begin
      $display("FOUR-STATE FAIL: an output is unknown after reset");
      $fatal(1);
    end
    if (reset_edges != 2) begin
      $display("FOUR-STATE FAIL: rst_n was low at %0d edges, not 2", reset_edges);
      $fatal(1);
    end
    if (valid_beats != FRAME_LINES * BEATS) begin
      $display("FOUR-STATE FAIL: %0d valid beats left, not the frame's %0d", valid_beats, FRAME_LINES * BEATS);
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
