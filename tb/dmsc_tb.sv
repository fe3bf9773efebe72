// Top-level testbench of the DMSC block

`timescale 1ns/1ps

module dmsc_tb;

  localparam int BEATS = 1024;
  localparam int FLUSH_LINES = 12;
  localparam int K = 58;
  localparam int RESET_FRAME_LINES = 16;
  localparam logic [23:0] PACKET_KEY = 24'hC5A3E9;
  localparam int MISMATCH_LIMIT = 10;

  // Ports
  logic        clk_pix;
  logic        rst_n;
  logic        s_axis_tvalid;
  logic [23:0] s_axis_tdata;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic        m_axis_tvalid;
  logic [95:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic [2:0]  stat_err;
  logic        clk_scan;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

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

  // Run settings
  string test_name;
  string case_folder;
  real   period_ns = 9.8;
  real   watchdog_ns = 0.0;

  // Each state variable is set where it is declared. Where the main initial
  // block set one and a task changed it, Verilator 5.046 read back the value
  // that the block had set.
  int    mismatches = 0;
  int    failures = 0;
  int    current_clock = 0;

  // Expected behaviour of the case
  int          clocks_total = -1;
  int          frame_start[$];
  int          frame_lines[$];
  int          frame_period[$];
  int          row_clock[$];
  int          row_index[$];
  int          row_beats[$];
  int          row_first_word[$];
  logic [95:0] row_words[$];
  logic [2:0]  expected_err[int];
  int          row_pointer = 0;

  // Stimulus reader
  int          stimulus_file;
  int          stimulus_line;
  byte         stimulus_kind;
  int          stimulus_count;
  logic        stimulus_user;
  logic        stimulus_last;
  logic [23:0] stimulus_data;

  // Output measurements
  bit    output_in_frame = 0;
  bit    output_row_open = 0;
  int    output_frame = 0;
  int    output_row = 0;
  int    output_beat = 0;
  int    output_row_first = 0;
  int    output_rows_done = 0;
  bit    latency_known = 0;
  int    latency_extra = 0;
  real   pixels_per_clock = 0.0;

  // Failure reporting
  task automatic fail(input string message);
    $display("ERROR at clock %0d: %s", current_clock, message);
    failures++;
  endtask

  function automatic string trimmed(input string line);
    int last;
    last = line.len() - 1;
    while (last >= 0 && (line.getc(last) == "\n" || line.getc(last) == "\r" || line.getc(last) == " "))
      last--;
    return (last < 0) ? "" : line.substr(0, last);
  endfunction

  function automatic bit is_word_line(input string line);
    if (line.len() != 24)
      return 0;
    for (int i = 0; i < 24; i++) begin
      byte c;
      c = line.getc(i);
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F")))
        return 0;
    end
    return 1;
  endfunction

  // Expected file
  task automatic load_expected(input string path);
    int file;
    int number;
    int fields;
    int a;
    int b;
    int c;
    int open_row;
    string line;
    string name;
    logic [95:0] word;
    logic [3:0] bits;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    number = 0;
    open_row = -1;
    while ($fgets(line, file) > 0) begin
      number++;
      line = trimmed(line);
      if (line.len() == 0 || line.getc(0) == "#")
        continue;

      if (is_word_line(line)) begin
        if (open_row < 0 || row_beats[open_row] >= BEATS) begin
          fail($sformatf("%s:%0d: data line outside an O row", path, number));
          break;
        end
        void'($sscanf(line, "%h", word));
        row_words.push_back(word);
        row_beats[open_row]++;
        continue;
      end

      case (line.getc(0))
        "P": begin
          fields = $sscanf(line.substr(1, line.len() - 1), "%s %d", name, a);
          if (fields != 2) begin
            fail($sformatf("%s:%0d: unreadable record '%s'", path, number, line));
            break;
          end
          if (name == "clocks")
            clocks_total = a;
        end
        "F": begin
          fields = $sscanf(line.substr(1, line.len() - 1), "%d %d %d", a, b, c);
          if (fields != 3 || c < BEATS) begin
            fail($sformatf("%s:%0d: unreadable record '%s'", path, number, line));
            break;
          end
          frame_start.push_back(a);
          frame_lines.push_back(b);
          frame_period.push_back(c);
        end
        "O": begin
          fields = $sscanf(line.substr(1, line.len() - 1), "%d %d", a, b);
          if (fields != 2) begin
            fail($sformatf("%s:%0d: unreadable record '%s'", path, number, line));
            break;
          end
          if (open_row >= 0 && a < row_clock[open_row] + row_beats[open_row]) begin
            fail($sformatf("%s:%0d: row at clock %0d overlaps the row before", path, number, a));
            break;
          end
          row_clock.push_back(a);
          row_index.push_back(b);
          row_beats.push_back(0);
          row_first_word.push_back(row_words.size());
          open_row = row_clock.size() - 1;
        end
        "E": begin
          fields = $sscanf(line.substr(1, line.len() - 1), "%d %h", a, bits);
          if (fields != 2 || bits > 7) begin
            fail($sformatf("%s:%0d: unreadable record '%s'", path, number, line));
            break;
          end
          if (expected_err.exists(a))
            expected_err[a] = expected_err[a] | bits[2:0];
          else
            expected_err[a] = bits[2:0];
        end
        default: begin
          fail($sformatf("%s:%0d: unknown record '%s'", path, number, line));
          break;
        end
      endcase
    end
    $fclose(file);

    if (failures == 0 && clocks_total <= 0)
      fail($sformatf("%s has no 'P clocks' record", path));
  endtask

  // Stimulus file, one record at a time
  task automatic next_record(output bit ended);
    string line;
    string body;
    int fields;
    int user;
    int last;

    ended = 0;
    stimulus_count = 0;
    while (stimulus_count == 0) begin
      if ($fgets(line, stimulus_file) <= 0) begin
        ended = 1;
        return;
      end
      stimulus_line++;
      line = trimmed(line);
      if (line.len() == 0 || line.getc(0) == "#")
        continue;
      stimulus_kind = line.getc(0);
      body = line.substr(1, line.len() - 1);
      case (stimulus_kind)
        "B": begin
          fields = $sscanf(body, "%d %d %h", user, last, stimulus_data);
          stimulus_user = user[0];
          stimulus_last = last[0];
          stimulus_count = 1;
          if (fields != 3 || user > 1 || last > 1)
            fields = -1;
        end
        "I", "R": begin
          fields = $sscanf(body, "%d", stimulus_count);
          if (fields != 1 || stimulus_count < 0)
            fields = -1;
        end
        default: fields = -1;
      endcase
      if (fields < 0) begin
        fail($sformatf("stimulus line %0d: unreadable record '%s'", stimulus_line, line));
        ended = 1;
        return;
      end
    end
  endtask

  // Clock and checks
  task automatic drive(input logic reset_low, input logic valid, input logic user, input logic last,
                       input logic [23:0] data);
    rst_n = !reset_low;
    s_axis_tvalid = valid;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tdata = data;
  endtask

  task automatic pulse_clock();
    #(period_ns / 2.0);
    clk_pix = 1'b1;
    #(period_ns / 2.0);
  endtask

  task automatic check_clock(input int k);
    logic        want_valid;
    logic        want_user;
    logic        want_last;
    logic [95:0] want_data;
    logic [2:0]  want_err;
    int          row;
    int          beat;

    while (row_pointer < row_clock.size() && k >= row_clock[row_pointer] + row_beats[row_pointer])
      row_pointer++;
    want_valid = 0;
    want_user = 0;
    want_last = 0;
    want_data = '0;
    row = -1;
    beat = -1;
    if (row_pointer < row_clock.size() && k >= row_clock[row_pointer]) begin
      row = row_index[row_pointer];
      beat = k - row_clock[row_pointer];
      want_valid = 1;
      want_user = (row == 0 && beat == 0);
      want_last = (beat == BEATS - 1);
      want_data = row_words[row_first_word[row_pointer] + beat];
    end
    want_err = expected_err.exists(k) ? expected_err[k] : 3'd0;

    if (m_axis_tvalid !== want_valid || m_axis_tuser !== want_user || m_axis_tlast !== want_last
        || m_axis_tdata !== want_data || stat_err !== want_err) begin
      mismatches++;
      if (mismatches <= MISMATCH_LIMIT) begin
        if (row >= 0)
          $display("MISMATCH clock %0d row %0d beat %0d", k, row, beat);
        else
          $display("MISMATCH clock %0d (no output row)", k);
        $display("  expected valid %b user %b last %b err %h data %h", want_valid, want_user, want_last,
                 want_err, want_data);
        $display("  got      valid %b user %b last %b err %h data %h", m_axis_tvalid, m_axis_tuser,
                 m_axis_tlast, stat_err, m_axis_tdata);
      end
    end
  endtask

  // Throughput and latency, from the output stream itself
  task automatic measure_clock(input int k);
    int found;
    int expected_clock;
    int extra;
    real rate;

    if (m_axis_tvalid !== 1'b1)
      return;

    if (m_axis_tuser === 1'b1) begin
      found = -1;
      foreach (frame_start[i])
        if (frame_start[i] <= k)
          found = i;
      if (found < 0) begin
        fail("output frame starts before any input frame");
        output_in_frame = 0;
        return;
      end
      output_in_frame = 1;
      output_frame = found;
      output_row = 0;
      output_beat = 0;
      output_row_first = k;
      output_row_open = 1;
    end else if (!output_in_frame) begin
      return;
    end else if (!output_row_open) begin
      output_row++;
      output_beat = 0;
      if (output_row >= frame_lines[output_frame])
        fail($sformatf("row %0d leaves from a frame of %0d lines", output_row, frame_lines[output_frame]));
      if (k - output_row_first != frame_period[output_frame])
        fail($sformatf("row %0d starts %0d clocks after the row before, the line period is %0d",
                       output_row, k - output_row_first, frame_period[output_frame]));
      output_row_first = k;
      output_row_open = 1;
    end else begin
      output_beat++;
    end

    expected_clock = frame_start[output_frame] + output_row * frame_period[output_frame] + output_beat;
    extra = k - expected_clock - FLUSH_LINES * frame_period[output_frame];
    if (!latency_known) begin
      latency_known = 1;
      latency_extra = extra;
    end else if (extra != latency_extra) begin
      fail($sformatf("row %0d beat %0d leaves %0d clocks after its input plus 12 line periods, not %0d",
                     output_row, output_beat, extra, latency_extra));
      latency_extra = extra;
    end

    if (m_axis_tlast === 1'b1) begin
      rate = 2.0 * (output_beat + 1) / (k - output_row_first + 1);
      if (output_rows_done == 0 || rate < pixels_per_clock)
        pixels_per_clock = rate;
      output_rows_done++;
      output_row_open = 0;
    end
  endtask

  task automatic step(input int k, input bit checked);
    current_clock = k;
    pulse_clock();
    if (checked) begin
      check_clock(k);
      measure_clock(k);
    end
    clk_pix = 1'b0;
  endtask

  // Case file run
  task automatic run_case();
    bit ended;
    bit checking;

    stimulus_file = $fopen({case_folder, "/", test_name, "/stimulus.txt"}, "r");
    if (stimulus_file == 0) begin
      fail($sformatf("cannot open %s/%s/stimulus.txt", case_folder, test_name));
      return;
    end
    stimulus_line = 0;
    next_record(ended);
    if (ended || stimulus_kind != "R") begin
      fail("the stimulus does not start with a reset record");
      return;
    end

    checking = 0;
    for (int k = 0; k < clocks_total; k++) begin
      while (!ended && stimulus_count == 0)
        next_record(ended);
      if (ended)
        drive(0, 0, 0, 0, '0);
      else if (stimulus_kind == "B")
        drive(0, 1, stimulus_user, stimulus_last, stimulus_data);
      else
        drive(stimulus_kind == "R", 0, 0, 0, '0);
      if (!ended && stimulus_kind != "R")
        checking = 1;
      if (!ended)
        stimulus_count--;

      step(k, checking);
      if (failures > 0 || mismatches >= MISMATCH_LIMIT)
        return;
    end

    while (!ended && stimulus_count == 0)
      next_record(ended);
    if (!ended)
      fail($sformatf("the stimulus runs past the case's %0d clocks", clocks_total));
    $fclose(stimulus_file);
  endtask

  // Flat frames of the reset tail
  function automatic logic [95:0] flat_word(input logic [11:0] value);
    return {2{value, value, value, value}};
  endfunction

  task automatic expect_flat_rows(input int start, input int rows, input int last_beats,
                                  input logic [11:0] value);
    for (int y = 0; y < rows; y++) begin
      row_clock.push_back(start + (y + FLUSH_LINES) * BEATS + K);
      row_index.push_back(y);
      row_beats.push_back((y == rows - 1) ? last_beats : BEATS);
      row_first_word.push_back(row_words.size());
      for (int j = 0; j < row_beats[row_beats.size() - 1]; j++)
        row_words.push_back(flat_word(value));
    end
  endtask

  task automatic flat_beat(input int k, input int start, input logic [11:0] value, input int gap);
    int line;
    int beat;
    line = (k - start) / BEATS;
    beat = (k - start) % BEATS;
    if (k < start || line >= RESET_FRAME_LINES || k == gap)
      drive(0, 0, 0, 0, '0);
    else
      drive(0, 1, k == start, beat == BEATS - 1, {value, value});
  endtask

  task automatic expect_quiet(input string when);
    if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0 || stat_err !== 3'd0)
      fail($sformatf("%s: valid %b user %b last %b err %h, all must be 0", when, m_axis_tvalid,
                     m_axis_tuser, m_axis_tlast, stat_err));
  endtask

  task automatic packet_clock(inout int k, input logic valid, input logic last, input logic [23:0] data,
                              input logic [2:0] error);
    if (error != 3'b000)
      expected_err[k + 3] = error;
    drive(0, valid, 0, last, data);
    step(k, 1);
    k++;
  endtask

  // Reset with the clock stopped, and scan_mode moving during reset. Two flat
  // frames are used because their output is known without the model: every
  // colour is the pan value when the value is a multiple of 8.
  task automatic run_reset_tail();
    int k;
    int start;
    int stop;
    int gap;
    int release_clock;

    k = clocks_total;
    for (int i = 0; i < 4; i++) begin
      drive(1, 0, 0, 0, '0);
      step(k, 0);
      k++;
    end

    // First flat frame, stopped in output row 0
    release_clock = k;
    start = release_clock + 2;
    gap = start + FLUSH_LINES * BEATS + 555;
    stop = gap + 3;
    frame_start.push_back(start);
    frame_lines.push_back(RESET_FRAME_LINES);
    frame_period.push_back(BEATS);
    expect_flat_rows(start, 1, stop - (start + FLUSH_LINES * BEATS + K) + 1, 12'd1000);
    expected_err[stop] = 3'b001;
    for (; k <= stop; k++) begin
      flat_beat(k, start, 12'd1000, gap);
      step(k, 1);
      if (mismatches > 0)
        return;
    end

    #(period_ns);
    if (m_axis_tvalid !== 1'b1 || stat_err !== 3'b001)
      fail("the clock is stopped in output row 0 with a line error, but the outputs show neither");
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    #1;
    expect_quiet("reset asserted with the clock stopped");
    $display("clock %0d: reset asserted with the clock stopped in output row 0", k - 1);

    scan_mode = 1'b1;
    #5;
    expect_quiet("scan_mode raised in reset");
    // In test mode clk_scan is the block's clock, so its edges in reset
    // clear m_axis_tdata as the clock edges of functional mode do.
    for (int i = 0; i < 3; i++) begin
      #20 clk_scan = 1'b1;
      #1;
      expect_quiet("clk_scan edge in reset");
      if (m_axis_tdata !== '0)
        fail("m_axis_tdata is not 0 after a clk_scan edge in reset");
      #19 clk_scan = 1'b0;
    end
    #5;
    scan_mode = 1'b0;
    #5;
    expect_quiet("scan_mode lowered in reset");
    #(period_ns / 2.0);

    // Minimum reset on the running clock
    for (int i = 0; i < 2; i++) begin
      drive(1, 0, 0, 0, '0);
      step(k, 0);
      expect_quiet("reset on the running clock");
      if (m_axis_tdata !== '0)
        fail("m_axis_tdata is not 0 after a clock edge in reset");
      k++;
    end

    // Second flat frame, from the first clock that takes a beat
    release_clock = k;
    start = release_clock + 2;
    frame_start.push_back(start);
    frame_lines.push_back(RESET_FRAME_LINES);
    frame_period.push_back(BEATS);
    expect_flat_rows(start, RESET_FRAME_LINES, BEATS, 12'd2000);
    stop = start + (RESET_FRAME_LINES + FLUSH_LINES) * BEATS + K + 16;
    for (; k < stop; k++) begin
      flat_beat(k, start, 12'd2000, -1);
      step(k, 1);
      if (mismatches >= MISMATCH_LIMIT)
        return;
    end
    if (output_row != RESET_FRAME_LINES - 1 || output_row_open)
      fail("the frame after the reset did not complete");

    // A key starts a packet only after a taken idle clock or TLAST beat
    packet_clock(k, 0, 0, '0, 3'b000);
    packet_clock(k, 1, 0, 24'h123456, 3'b010);
    packet_clock(k, 1, 0, PACKET_KEY, 3'b010);
    packet_clock(k, 1, 1, 24'h030005, 3'b010);
    packet_clock(k, 0, 0, '0, 3'b000);
    packet_clock(k, 1, 0, PACKET_KEY, 3'b000);
    packet_clock(k, 1, 1, 24'h030000, 3'b000);
    for (int i = 0; i < 8; i++)
      packet_clock(k, 0, 0, '0, 3'b000);
  endtask

  // Watchdog
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog, the run is past %0.0f ns", watchdog_ns);
    $fatal(1, "watchdog");
  end

  // Main
  initial begin
    clk_pix = 1'b0;
    clk_scan = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive(1, 0, 0, 0, '0);

    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");

    if (failures == 0)
      load_expected({case_folder, "/", test_name, "/expected.txt"});
    if (failures == 0) begin
      watchdog_ns = (clocks_total + 50000) * period_ns * 1.2;
      run_case();
    end
    if (failures == 0 && mismatches == 0 && test_name == "resets")
      run_reset_tail();

    if (failures == 0 && mismatches == 0 && test_name == "workload") begin
      if (output_rows_done == 0 || !latency_known)
        fail("no complete output row to measure");
      else begin
        $display("FIGURE pixels_per_clock %0.4f", pixels_per_clock);
        $display("FIGURE latency_extra_clocks %0d", latency_extra);
      end
    end

    $display("%s: %0d clocks, %0d output rows measured, latency K %0d, %0d mismatches",
             test_name, current_clock + 1, output_rows_done, latency_extra, mismatches);
    if (failures > 0 || mismatches > 0) begin
      $display("%0d mismatches, %0d other errors", mismatches, failures);
      $error("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
