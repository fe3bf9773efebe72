// Unit testbench of the regression solver and the tile memory

module tb_solver;

  parameter int SOLVER_LANES = 4;

  localparam int MAX_FRAMES = 8;
  localparam int MAX_WORDS = MAX_FRAMES * 6 * 512;
  localparam int TILES = 512;
  localparam int RESET_CLOCKS = 8;
  localparam int FIELDS = 7;

  // A reset inside a frame lasts 2 clocks, the shortest reset of the block.
  localparam int CUT_CLOCKS = 2;

  // The sharpener reads tile column u of an output row 47 + 2u clocks after
  // the row's line start.
  localparam int READ_LEAD = 47;

  bind dmsc_tile_mem dmsc_tile_order_check u_order_check (.*);

  logic             clk = 1'b0;
  logic             rst_n_int = 1'b0;
  logic             scan_en = 1'b0;
  logic             line_start = 1'b0;
  logic [13:0]      line_index = '0;
  logic [13:0]      frame_lines = 14'd16;
  logic [15:0]      var_epsilon = 16'd64;
  logic             st_write = 1'b0;
  logic [1:0]       st_macro = '0;
  logic [8:0]       st_address = '0;
  logic [63:0]      st_data = '0;
  logic             sh_read = 1'b0;
  logic [8:0]       sh_address = '0;
  logic [1:0]       sh_macro_a = '0;
  logic [1:0]       sh_macro_b = '0;
  logic             sh_same = 1'b0;
  logic [63:0]      sh_data_a;
  logic [63:0]      sh_data_b;
  logic [2:0]       solver_read_enable;
  logic [8:0]       solver_read_address;
  logic [2:0]       solver_read_valid;
  logic [2:0][63:0] solver_read_data;
  logic             solver_write;
  logic [1:0]       solver_write_macro;
  logic [8:0]       solver_write_address;
  logic [63:0]      solver_write_data;

  always #5 clk = ~clk;

  dmsc_tile_mem u_tile_mem (
    .clk                  (clk),
    .rst_n_int            (rst_n_int),
    .scan_en              (scan_en),
    .st_write             (st_write),
    .st_macro             (st_macro),
    .st_address           (st_address),
    .st_data              (st_data),
    .sh_read              (sh_read),
    .sh_address           (sh_address),
    .sh_macro_a           (sh_macro_a),
    .sh_macro_b           (sh_macro_b),
    .sh_same              (sh_same),
    .sh_data_a            (sh_data_a),
    .sh_data_b            (sh_data_b),
    .solver_read_enable   (solver_read_enable),
    .solver_read_address  (solver_read_address),
    .solver_read_valid    (solver_read_valid),
    .solver_read_data     (solver_read_data),
    .solver_write         (solver_write),
    .solver_write_macro   (solver_write_macro),
    .solver_write_address (solver_write_address),
    .solver_write_data    (solver_write_data)
  );

  dmsc_solver #(
    .SOLVER_LANES (SOLVER_LANES)
  ) u_solver (
    .clk                  (clk),
    .rst_n_int            (rst_n_int),
    .scan_en              (scan_en),
    .line_start           (line_start),
    .line_index           (line_index),
    .frame_lines          (frame_lines),
    .var_epsilon          (var_epsilon),
    .solver_read_enable   (solver_read_enable),
    .solver_read_address  (solver_read_address),
    .solver_read_valid    (solver_read_valid),
    .solver_read_data     (solver_read_data),
    .solver_write         (solver_write),
    .solver_write_macro   (solver_write_macro),
    .solver_write_address (solver_write_address),
    .solver_write_data    (solver_write_data)
  );

  // Vectors
  logic [31:0] frame_table [MAX_FRAMES * FIELDS];
  logic [63:0] stats_words [MAX_WORDS];
  logic [63:0] coef_words [MAX_WORDS];
  int          frames;
  int          end_clock;
  int          read_lead;
  string       inject;

  function automatic int frame_start(int f);
    return int'(frame_table[FIELDS * f]);
  endfunction

  function automatic int frame_height(int f);
    return int'(frame_table[FIELDS * f + 1]);
  endfunction

  function automatic int frame_period(int f);
    return int'(frame_table[FIELDS * f + 2]);
  endfunction

  function automatic int frame_epsilon(int f);
    return int'(frame_table[FIELDS * f + 3]);
  endfunction

  function automatic int frame_lead(int f);
    return int'(frame_table[FIELDS * f + 4]);
  endfunction

  function automatic int frame_base(int f);
    return int'(frame_table[FIELDS * f + 5]);
  endfunction

  function automatic int frame_reset(int f);
    return int'(frame_table[FIELDS * f + 6]);
  endfunction

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : ((value > high) ? high : value);
  endfunction

  initial begin
    string folder;
    int    corrupt;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      $fatal(1, "no +frames count");
    end
    if (!$value$plusargs("end=%d", end_clock)) begin
      $fatal(1, "no +end clock");
    end
    if (!$value$plusargs("read_lead=%d", read_lead)) begin
      read_lead = READ_LEAD;
    end
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    $readmemh({folder, "/frames.hex"}, frame_table);
    $readmemh({folder, "/stats.hex"}, stats_words);
    $readmemh({folder, "/coef.hex"}, coef_words);
    if ($value$plusargs("corrupt=%d", corrupt)) begin
      coef_words[1000] = coef_words[1000] ^ 64'd1;
    end
  end

  // Clock count: clock c is the period after rising edge c.
  int clock = 0;

  always @(posedge clk) begin
    clock <= clock + 1;
  end

  // Stimulus, driven at the falling edge for the current clock
  int  current = 0;
  int  injected = 0;
  int  wait_inject = 0;
  logic [1:0] wait_macro;

  // Sharpener reads in flight: clock issued, expected words, one read each
  // other clock so two are enough.
  int          read_clock [2] = '{-10, -10};
  logic [63:0] read_expect_a [2];
  logic [63:0] read_expect_b [2];
  int          errors = 0;
  int          checked_reads = 0;

  always @(negedge clk) begin
    int s;
    int h;
    int p;
    int relative;
    int line;
    int offset;
    int candidate_line;
    int candidate_offset;
    int step;

    line_start <= 1'b0;
    st_write <= 1'b0;
    sh_read <= 1'b0;

    while (current + 1 < frames && clock >= frame_start(current + 1)) begin
      current = current + 1;
    end

    // Reset at the start, and where a frame is cut
    rst_n_int <= clock >= RESET_CLOCKS
              && !(frame_reset(current) != 0 && clock >= frame_reset(current)
                   && clock < frame_reset(current) + CUT_CLOCKS);

    s = frame_start(current);
    h = frame_height(current);
    p = frame_period(current);

    if (clock == s) begin
      frame_lines <= 14'(h);
      var_epsilon <= 16'(frame_epsilon(current));
    end

    relative = clock - s - 2;
    if (frame_reset(current) != 0 && clock >= frame_reset(current)) begin
      relative = -1;
      read_clock[0] = -10;
      read_clock[1] = -10;
    end
    if (relative >= 0) begin
      line = relative / p;
      offset = relative % p;

      // Sequencer
      if (offset == 0 && line <= h + 11) begin
        line_start <= 1'b1;
        line_index <= 14'(line);
      end

      for (int back = 0; back < 2; back++) begin
        candidate_line = line - back;
        candidate_offset = offset + back * p;

        // Statistics of tile row T in line time 4T + 3, every other clock
        if (candidate_line >= 3 && candidate_line <= h - 1 && candidate_line % 4 == 3) begin
          step = candidate_offset - frame_lead(current);
          if (step >= 0 && step % 2 == 0 && step / 2 < TILES) begin
            int row;
            row = (candidate_line - 3) / 4;
            st_write <= 1'b1;
            st_macro <= 2'(row % 3);
            st_address <= 9'(step / 2);
            st_data <= stats_words[frame_base(current) + row * TILES + step / 2];
          end
        end

        // Sharpener reads of output row y in line time y + 12
        if (candidate_line >= 12 && candidate_line <= h + 11) begin
          step = candidate_offset - read_lead;
          if (step >= 0 && step % 2 == 0 && step / 2 < TILES) begin
            int y;
            int row_a;
            int row_b;
            int u;
            y = candidate_line - 12;
            row_a = clamp((y - 2) >>> 2, 0, h / 4 - 1);
            row_b = clamp(((y - 2) >>> 2) + 1, 0, h / 4 - 1);
            u = step / 2;
            sh_read <= 1'b1;
            sh_address <= 9'(u);
            sh_macro_a <= 2'((row_a + 1) % 3);
            sh_macro_b <= 2'((row_b + 1) % 3);
            sh_same <= row_a == row_b;
            read_clock[1] = read_clock[0];
            read_expect_a[1] = read_expect_a[0];
            read_expect_b[1] = read_expect_b[0];
            read_clock[0] = clock;
            read_expect_a[0] = coef_words[frame_base(current) + row_a * TILES + u];
            read_expect_b[0] = coef_words[frame_base(current) + row_b * TILES + u];

            // Bad input: a statistics write on the sharpener's macro
            if (inject == "collision" && injected == 0 && current == 0 && y == 2) begin
              injected = 1;
              st_write <= 1'b1;
              st_macro <= 2'((row_a + 1) % 3);
              st_address <= 9'(u);
              st_data <= '0;
            end
          end
        end
      end

      // Bad input: a macro taken on two clocks in a row while the solver reads
      if (inject == "second_wait" && current == 0 && line == 9) begin
        if (wait_inject == 0 && solver_read_enable != 3'b000) begin
          wait_inject = 1;
          wait_macro = solver_read_enable[0] ? 2'd0 : (solver_read_enable[1] ? 2'd1 : 2'd2);
          st_write <= 1'b1;
          st_macro <= wait_macro;
          st_address <= 9'd0;
        end else if (wait_inject == 1) begin
          wait_inject = 2;
          st_write <= 1'b1;
          st_macro <= wait_macro;
          st_address <= 9'd0;
        end
      end
    end
  end

  // Sharpener data, at the port 2 and 3 clocks after the read
  always @(negedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (clock == read_clock[k] + 2 || clock == read_clock[k] + 3) begin
        checked_reads = checked_reads + 1;
        if (sh_data_a !== read_expect_a[k] || sh_data_b !== read_expect_b[k]) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("coefficient mismatch at sharpener read of clock %0d: a %h b %h, expected %h %h",
                     read_clock[k], sh_data_a, sh_data_b, read_expect_a[k], read_expect_b[k]);
          end
        end
      end
    end
  end

  // Solver writes, in row and tile order within each frame
  int write_frame = 0;
  int write_count = 0;
  int written_total = 0;
  int delay_low = 1 << 30;
  int delay_high = -1;
  int slack_low = 1 << 30;

  always @(negedge clk) begin
    logic cut;

    // A cut frame's remaining words are never written. The reset falls in
    // this clock, before the write request can reach a macro.
    cut = write_frame < frames && frame_reset(write_frame) != 0 && clock == frame_reset(write_frame);
    if (cut) begin
      $display("frame %0d cut by a reset after %0d words", write_frame, write_count);
      write_frame = write_frame + 1;
      write_count = 0;
    end
    if (rst_n_int && solver_write && !cut) begin
      int row;
      int tile;
      int line_clock;
      int delay;
      int first_read;
      int first_row;
      logic [63:0] expected;
      if (write_frame >= frames) begin
        errors = errors + 1;
        $display("coefficient mismatch: write beyond the last frame at clock %0d", clock);
      end else begin
        row = write_count / TILES;
        tile = write_count % TILES;
        expected = coef_words[frame_base(write_frame) + write_count];
        if (solver_write_macro != 2'((row + 1) % 3) || solver_write_address != 9'(tile)
            || solver_write_data !== expected) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("coefficient mismatch at frame %0d row %0d tile %0d: macro %0d address %0d word %h, expected %h",
                     write_frame, row, tile, solver_write_macro, solver_write_address,
                     solver_write_data, expected);
          end
        end

        // Clocks from the line start of 4T + 7 plus 8 tx to the write, and
        // from the write to the sharpener's first read of the word
        line_clock = frame_start(write_frame) + (4 * row + 7) * frame_period(write_frame) + 2;
        delay = clock - line_clock - 8 * tile;
        delay_low = (delay < delay_low) ? delay : delay_low;
        delay_high = (delay > delay_high) ? delay : delay_high;
        first_row = (row == 0) ? 0 : 4 * row - 2;
        first_read = frame_start(write_frame) + (first_row + 12) * frame_period(write_frame) + 2
                   + read_lead + 2 * tile;
        slack_low = (first_read - clock < slack_low) ? first_read - clock : slack_low;

        write_count = write_count + 1;
        written_total = written_total + 1;
        if (write_count == frame_height(write_frame) / 4 * TILES) begin
          write_frame = write_frame + 1;
          write_count = 0;
        end
      end
    end
  end

  // Solver accesses that waited a clock for their macro
  int read_waits = 0;
  int write_waits = 0;

  always @(negedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (rst_n_int && u_tile_mem.held[m]) begin
        if (u_tile_mem.held_write[m]) begin
          write_waits = write_waits + 1;
        end else begin
          read_waits = read_waits + 1;
        end
      end
    end
  end

  // Clock gates of the solver
  // The schedule is taken from the frame table alone: the first row of a
  // frame reads column 0 in clock 12 of line time 7, which is a phase-0
  // clock, and each later row at the first phase-0 clock from clock 12 of
  // its own line time on. The edge that ends clock c is checked at the
  // falling edge in clock c + 1, with the pulses counted since the falling
  // edge in clock c. The reset is low from time 0, with no falling edge, so
  // the registers first take it at the edge that ends clock 0, and that
  // edge is left out.
  localparam int OPS = 24;
  localparam int OP_PHASE [OPS] = '{0, 0, 0, 1, 1, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 6, 6, 6, 7, 7, 7};
  localparam int OP_ISSUE [OPS] = '{8, 8, 8, 9, 9, 10, 18, 3, 3, 3, 19, 4, 12, 12, 20, 5, 5, 5, 6, 6, 6,
                                    15, 15, 15};
  localparam bit OP_COLUMN [OPS] = '{1, 1, 1, 0, 0, 0, 0, 1, 1, 1, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 0, 0, 0};

  // Phase-gated registers: gate, end of clock, work (1 column, 2 tile, 3 either)
  localparam int LOADS = 15;
  localparam int LOAD_GATE [LOADS] = '{4, 6, 7, 0, 0, 1, 1, 3, 4, 5, 7, 2, 4, 6, 7};
  localparam int LOAD_END [LOADS] = '{3, 5, 6, 7, 7, 8, 8, 10, 11, 12, 14, 17, 19, 21, 22};
  localparam int LOAD_WORK [LOADS] = '{3, 3, 2, 2, 3, 2, 3, 3, 2, 2, 2, 2, 2, 2, 2};
  localparam int QUOTIENT_END [3] = '{20, 21, 22};
  localparam int WRITE_END = 23;
  localparam int LAST_SLOT = 512;
  localparam int FIRST_READ = 12;

  localparam int SHUT = 0;
  localparam int REQUIRED = 1;
  localparam int FREE = 2;

  localparam int GATE_COUNT = 2 * SOLVER_LANES + 13;

  function automatic int frame_of(int c);
    int f;
    f = 0;
    while (f + 1 < frames && c >= frame_start(f + 1)) begin
      f = f + 1;
    end
    return f;
  endfunction

  function automatic int line_clock(int f, int n);
    return frame_start(f) + 2 + n * frame_period(f);
  endfunction

  function automatic int row_count(int f);
    int rows;
    rows = 0;
    while (rows < frame_height(f) / 4
           && (frame_reset(f) == 0 || line_clock(f, 4 * rows + 7) < frame_reset(f))) begin
      rows = rows + 1;
    end
    return rows;
  endfunction

  function automatic int row_read(int f, int row);
    int first;
    int wait_clocks;
    first = line_clock(f, 7) + FIRST_READ + gate_grid;
    wait_clocks = line_clock(f, 4 * row + 7) + FIRST_READ - first;
    return first + 8 * ((wait_clocks + 7) / 8);
  endfunction

  function automatic bit busy(int c);
    int f;
    int rows;
    f = frame_of(c);
    if (frame_reset(f) != 0 && c >= frame_reset(f)) begin
      return 1'b0;
    end
    rows = row_count(f);
    for (int row = 0; row < rows; row++) begin
      if (c >= line_clock(f, 4 * row + 7) && c <= row_read(f, row) + 8 * LAST_SLOT + 23) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Work of the slot that starts in clock start: bit 0 column, bit 1 tile
  function automatic logic [1:0] slot_work(int start);
    int f;
    int slot;
    int rows;
    logic [1:0] work;
    f = frame_of(start);
    rows = row_count(f);
    work = 2'b00;
    for (int row = 0; row < rows; row++) begin
      if (start >= row_read(f, row) && (start - row_read(f, row)) % 8 == 0) begin
        slot = (start - row_read(f, row)) / 8;
        work[0] = work[0] | (slot <= LAST_SLOT - 1);
        work[1] = work[1] | (slot >= 1 && slot <= LAST_SLOT);
      end
    end
    return work;
  endfunction

  function automatic int phase_of(int c);
    int first;
    first = line_clock(frame_of(c), 7) + FIRST_READ + gate_grid;
    return ((c - first) % 8 + 8) % 8;
  endfunction

  function automatic int lane_op(int lane, int phase);
    for (int op = 0; op < OPS; op++) begin
      if (op % SOLVER_LANES == lane && OP_PHASE[op] == phase) begin
        return op;
      end
    end
    return -1;
  endfunction

  function automatic bit has_work(int start, int work);
    logic [1:0] found;
    found = slot_work(start);
    return (work & 1) != 0 && found[0] || (work & 2) != 0 && found[1];
  endfunction

  // Rule of the edge that ends clock c for gate g: lanes' stage 1, lanes'
  // stage 2, phase gates 0 to 7, quotient, write, row registers 0 to 2. The
  // row registers follow the tile memory's read valid, which this bench
  // does not model, so only their edges are checked.
  function automatic int gate_rule(int g, int c, bit busy_clock, int phase);
    int op;
    int rule;
    if (g >= 2 * SOLVER_LANES + 10) begin
      return FREE;
    end
    if (!busy_clock) begin
      return SHUT;
    end
    if (g < 2 * SOLVER_LANES) begin
      op = (g < SOLVER_LANES) ? lane_op(g, phase) : lane_op(g - SOLVER_LANES, (phase + 7) % 8);
      if (op < 0) begin
        return SHUT;
      end
      return has_work(c - OP_ISSUE[op] - (g < SOLVER_LANES ? 0 : 1), OP_COLUMN[op] ? 1 : 2) ? REQUIRED : FREE;
    end
    if (g < 2 * SOLVER_LANES + 8) begin
      if (phase != (g - 2 * SOLVER_LANES + 7) % 8) begin
        return SHUT;
      end
      rule = FREE;
      for (int k = 0; k < LOADS; k++) begin
        if (LOAD_GATE[k] == g - 2 * SOLVER_LANES && has_work(c - LOAD_END[k], LOAD_WORK[k])) begin
          rule = REQUIRED;
        end
      end
      return rule;
    end
    if (g == 2 * SOLVER_LANES + 8) begin
      if (phase < 4 || phase > 6) begin
        return SHUT;
      end
      return has_work(c - QUOTIENT_END[phase - 4], 2) ? REQUIRED : FREE;
    end
    return has_work(c - WRITE_END, 2) ? REQUIRED : SHUT;
  endfunction

  function automatic string gate_name(int g);
    if (g < SOLVER_LANES) begin
      return $sformatf("lane %0d stage 1", g);
    end
    if (g < 2 * SOLVER_LANES) begin
      return $sformatf("lane %0d stage 2", g - SOLVER_LANES);
    end
    if (g < 2 * SOLVER_LANES + 8) begin
      return $sformatf("phase %0d", g - 2 * SOLVER_LANES);
    end
    if (g == 2 * SOLVER_LANES + 8) begin
      return "quotient";
    end
    if (g == 2 * SOLVER_LANES + 9) begin
      return "write";
    end
    return $sformatf("row register %0d", g - 2 * SOLVER_LANES - 10);
  endfunction

  wire [GATE_COUNT-1:0] gated_clk;

  for (genvar l = 0; l < SOLVER_LANES; l++) begin : g_lane_clock
    assign gated_clk[l] = u_solver.g_lane[l].u_lane.stage1_clk;
    assign gated_clk[SOLVER_LANES + l] = u_solver.g_lane[l].u_lane.stage2_clk;
  end
  assign gated_clk[2 * SOLVER_LANES +: 8] = u_solver.phase_clk;
  assign gated_clk[2 * SOLVER_LANES + 8] = u_solver.quotient_clk;
  assign gated_clk[2 * SOLVER_LANES + 9] = u_solver.write_clk;
  assign gated_clk[2 * SOLVER_LANES + 10 +: 3] = u_solver.row_clk;

  int  gate_pulses [GATE_COUNT];
  string gate_label [GATE_COUNT];
  int  gate_errors = 0;
  int  edge_errors = 0;
  int  edges_checked = 0;
  int  required_passed = 0;
  int  free_passed = 0;
  int  free_shut = 0;
  // Bad input: +gate_grid=N moves the expected grid N clocks late
  int  gate_grid = 0;

  initial begin
    if (!$value$plusargs("gate_grid=%d", gate_grid)) begin
      gate_grid = 0;
    end
    for (int g = 0; g < GATE_COUNT; g++) begin
      gate_label[g] = gate_name(g);
    end
  end

  for (genvar g = 0; g < GATE_COUNT; g++) begin : g_gate_edges
    initial begin
      gate_pulses[g] = 0;
    end

    always @(posedge gated_clk[g]) begin
      gate_pulses[g] = gate_pulses[g] + 1;
      if (clk !== 1'b1) begin
        edge_errors = edge_errors + 1;
        if (edge_errors <= 10) begin
          $display("gate check: %s gated clock rose with clk_pix low in clock %0d", gate_label[g], clock);
        end
      end
    end
  end

  always @(negedge clk) begin
    int rule;
    bit busy_clock;
    int phase;
    string verdict;
    #1;
    busy_clock = busy(clock - 1);
    phase = phase_of(clock - 1);
    for (int g = 0; g < GATE_COUNT; g++) begin
      if (gated_clk[g] !== 1'b0) begin
        edge_errors = edge_errors + 1;
        if (edge_errors <= 10) begin
          $display("gate check: %s gated clock high while clk_pix low in clock %0d", gate_label[g], clock);
        end
      end
      if (clock >= 2 && clock <= end_clock) begin
        rule = gate_rule(g, clock - 1, busy_clock, phase);
        edges_checked = edges_checked + 1;
        if (gate_pulses[g] > 1 || rule == SHUT && gate_pulses[g] != 0 || rule == REQUIRED && gate_pulses[g] == 0) begin
          gate_errors = gate_errors + 1;
          if (gate_pulses[g] > 1) begin
            verdict = "pulsed twice";
          end else if (rule == SHUT) begin
            verdict = "passed a shut edge";
          end else begin
            verdict = "shut a required edge";
          end
          if (gate_errors <= 10) begin
            $display("gate check: %s %s at the end of clock %0d (phase %0d, %0d pulses)", gate_label[g], verdict,
                     clock - 1, phase, gate_pulses[g]);
          end
        end else if (rule == REQUIRED) begin
          required_passed = required_passed + 1;
        end else if (rule == FREE) begin
          free_passed = free_passed + (gate_pulses[g] != 0);
          free_shut = free_shut + (gate_pulses[g] == 0);
        end
      end
      gate_pulses[g] = 0;
    end
  end

  // End
  always @(negedge clk) begin
    if (clock == end_clock) begin
      if (write_frame != frames || write_count != 0) begin
        errors = errors + 1;
        $display("coefficient mismatch: %0d frames and %0d words written, expected %0d frames",
                 write_frame, write_count, frames);
      end
      $display("timing: write %0d to %0d clocks after L(4T+7) + 8 tx, first read %0d clocks after the write",
               delay_low, delay_high, slack_low);
      $display("checked %0d words written and %0d sharpener samples", written_total, checked_reads);
      $display("waits: %0d solver reads and %0d solver writes waited a clock", read_waits, write_waits);
      $display("gates: %0d edges checked, %0d required passed, free %0d passed and %0d shut, %0d rule and %0d edge misses",
               edges_checked, required_passed, free_passed, free_shut, gate_errors, edge_errors);
      errors = errors + gate_errors + edge_errors;
      if (errors == 0) begin
        $display("SOLVER PASS");
        $finish;
      end else begin
        $display("SOLVER FAIL: %0d mismatches", errors);
        $fatal(1, "solver test failed");
      end
    end
  end

endmodule
