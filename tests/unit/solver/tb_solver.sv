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
