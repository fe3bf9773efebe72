// Unit testbench for the infill and the tile statistics
//
// Each line of the drive file sets the sequencer's outputs and scan_en for one
// clock, as their registers would hold them after that edge. Every clock the
// bench logs the dense pan beats, the statistics strobes, the statistics
// writes and the line macro accesses, with the clock number, for the runner
// to compare against the reference model and the buffer's schedule.

module tb_infill;

  logic        clk = 1'b0;
  logic        rst_n_int;
  logic        scan_en = 1'b0;
  logic [13:0] frame_lines;
  logic        line_start;
  logic [13:0] line_index;
  logic        pix_valid;
  logic [23:0] pix_data;

  logic        pan_valid;
  logic        pan_first;
  logic [13:0] pan_row;
  logic [23:0] pan_data;
  logic        tile_valid;
  logic [11:0] tile_row;
  logic [8:0]  tile_col;
  logic [11:0] tile_r;
  logic [11:0] tile_g1;
  logic [11:0] tile_g2;
  logic [11:0] tile_b;
  logic [11:0] tile_pan_upper0;
  logic [11:0] tile_pan_upper1;
  logic [11:0] tile_pan_lower0;
  logic [11:0] tile_pan_lower1;
  logic        st_write;
  logic [1:0]  st_macro;
  logic [8:0]  st_address;
  logic [63:0] st_data;

  always #5 clk = ~clk;

  dmsc_infill u_infill (
    .clk             (clk),
    .rst_n_int       (rst_n_int),
    .scan_en         (scan_en),
    .frame_lines     (frame_lines),
    .line_start      (line_start),
    .line_index      (line_index),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pan_valid       (pan_valid),
    .pan_first       (pan_first),
    .pan_row         (pan_row),
    .pan_data        (pan_data),
    .tile_valid      (tile_valid),
    .tile_row        (tile_row),
    .tile_col        (tile_col),
    .tile_r          (tile_r),
    .tile_g1         (tile_g1),
    .tile_g2         (tile_g2),
    .tile_b          (tile_b),
    .tile_pan_upper0 (tile_pan_upper0),
    .tile_pan_upper1 (tile_pan_upper1),
    .tile_pan_lower0 (tile_pan_lower0),
    .tile_pan_lower1 (tile_pan_lower1)
  );

  dmsc_stats u_stats (
    .clk             (clk),
    .rst_n_int       (rst_n_int),
    .scan_en         (scan_en),
    .tile_valid      (tile_valid),
    .tile_row        (tile_row),
    .tile_col        (tile_col),
    .tile_r          (tile_r),
    .tile_g1         (tile_g1),
    .tile_g2         (tile_g2),
    .tile_b          (tile_b),
    .tile_pan_upper0 (tile_pan_upper0),
    .tile_pan_upper1 (tile_pan_upper1),
    .tile_pan_lower0 (tile_pan_lower0),
    .tile_pan_lower1 (tile_pan_lower1),
    .st_write        (st_write),
    .st_macro        (st_macro),
    .st_address      (st_address),
    .st_data         (st_data)
  );

  // Drive
  int          drive_file;
  int          log_file;
  int          fields;
  longint      cycle = -1;
  logic        next_reset;
  logic        next_start;
  logic [13:0] next_index;
  logic        next_valid;
  logic [23:0] next_data;
  logic [13:0] next_lines;
  logic        next_scan;
  string       drive_name;
  string       log_name;

  initial begin
    rst_n_int = 1'b0;
    line_start = 1'b0;
    line_index = '0;
    pix_valid = 1'b0;
    pix_data = '0;
    frame_lines = 14'd16;
    if (!$value$plusargs("drive=%s", drive_name) || !$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "usage: +drive=FILE +log=FILE");
    end
    drive_file = $fopen(drive_name, "r");
    log_file = $fopen(log_name, "w");
    if (drive_file == 0 || log_file == 0) begin
      $fatal(1, "cannot open %s or %s", drive_name, log_name);
    end
  end

  always @(posedge clk) begin
    fields = $fscanf(drive_file, "%h %h %h %h %h %h %h\n", next_reset, next_start, next_index, next_valid, next_data,
                     next_lines, next_scan);
    if (fields != 7) begin
      $fdisplay(log_file, "END %0d", cycle);
      $fclose(log_file);
      $finish;
    end
    cycle <= cycle + 1;
    rst_n_int <= next_reset;
    line_start <= next_start;
    line_index <= next_index;
    pix_valid <= next_valid;
    pix_data <= next_data;
    frame_lines <= next_lines;
    scan_en <= next_scan;
  end

  // Line macro ports
  wire [2:0] line_request = {u_infill.u_line2.request, u_infill.u_line1.request, u_infill.u_line0.request};
  wire [2:0] line_write = {u_infill.u_line2.write, u_infill.u_line1.write, u_infill.u_line0.write};
  wire [2:0] line_scan = {u_infill.u_line2.scan_en, u_infill.u_line1.scan_en, u_infill.u_line0.scan_en};
  wire [2:0][63:0] line_read_data = {u_infill.u_line2.read_data, u_infill.u_line1.read_data,
                                     u_infill.u_line0.read_data};

  // Ports as the coming edge samples them, and the reads of the last edge
  logic [2:0] edge_request = '0;
  logic [2:0] edge_write = '0;
  logic [2:0] edge_scan = '0;
  logic [2:0] read_before = '0;
  logic [2:0][63:0] read_data_before = '0;
  logic       edge_unit_scan = 1'b0;

`ifdef KIT_MEMORIES
  wire [2:0] macro_men = {u_infill.u_line2.u_macro.A_MEN, u_infill.u_line1.u_macro.A_MEN,
                          u_infill.u_line0.u_macro.A_MEN};
  wire [2:0] macro_wen = {u_infill.u_line2.u_macro.A_WEN, u_infill.u_line1.u_macro.A_WEN,
                          u_infill.u_line0.u_macro.A_WEN};
  wire [2:0] macro_ren = {u_infill.u_line2.u_macro.A_REN, u_infill.u_line1.u_macro.A_REN,
                          u_infill.u_line0.u_macro.A_REN};
  logic [2:0] edge_men = '0;
  logic [2:0] edge_wen = '0;
  logic [2:0] edge_ren = '0;
`endif

  // Clock gates of the infill, its site units and the statistics
  localparam int GATES = 16;
  localparam string GATE_NAMES [GATES] = '{
    "u_live_even_gate", "u_live_odd_gate", "u_live_word_gate", "u_window_gate", "u_delay_early_gate",
    "u_delay_late_gate", "u_colour_early_gate", "u_colour_late_gate", "u_pan_gate",
    "u_main_site.u_gradient_gate", "u_main_site.u_choice_gate", "u_main_site.u_result_gate",
    "u_lower_site.u_gradient_gate", "u_lower_site.u_choice_gate", "u_lower_site.u_result_gate",
    "u_stats.u_word_gate"};

  wire [GATES-1:0] gated_clk = {
    u_stats.u_word_gate.gated_clk,
    u_infill.u_lower_site.u_result_gate.gated_clk, u_infill.u_lower_site.u_choice_gate.gated_clk,
    u_infill.u_lower_site.u_gradient_gate.gated_clk,
    u_infill.u_main_site.u_result_gate.gated_clk, u_infill.u_main_site.u_choice_gate.gated_clk,
    u_infill.u_main_site.u_gradient_gate.gated_clk,
    u_infill.u_pan_gate.gated_clk, u_infill.u_colour_late_gate.gated_clk, u_infill.u_colour_early_gate.gated_clk,
    u_infill.u_delay_late_gate.gated_clk, u_infill.u_delay_early_gate.gated_clk, u_infill.u_window_gate.gated_clk,
    u_infill.u_live_word_gate.gated_clk, u_infill.u_live_odd_gate.gated_clk, u_infill.u_live_even_gate.gated_clk};
  logic [GATES-1:0] gated_seen = '0;

  for (genvar g = 0; g < GATES; g++) begin : g_gated
    always @(posedge gated_clk[g]) begin
      gated_seen[g] = 1'b1;
      if (clk !== 1'b1) begin
        $fdisplay(log_file, "E %0d %s rose", cycle, GATE_NAMES[g]);
      end
    end
  end

  // Site gates, the last three of each site unit before the statistics gate
  localparam int SITE_GATES = 6;
  localparam int FIRST_SITE_GATE = 9;

  // Incoming word gate
  localparam int WORD_GATE = 2;

  always @(negedge clk) begin
    #1;
    for (int g = 0; g < GATES; g++) begin
      if (gated_clk[g] !== 1'b0) begin
        $fdisplay(log_file, "E %0d %s high", cycle, GATE_NAMES[g]);
      end
    end
  end

`ifdef CHECK_CAPTURE_CLOCK
  wire [2:0] capture_clk = {u_infill.u_line2.u_capture_gate.gated_clk, u_infill.u_line1.u_capture_gate.gated_clk,
                            u_infill.u_line0.u_capture_gate.gated_clk};
  logic [2:0] capture_seen = '0;

  for (genvar m = 0; m < 3; m++) begin : g_capture
    always @(posedge capture_clk[m]) begin
      capture_seen[m] = 1'b1;
    end
  end
`endif

  // Record
  // Ports are sampled on the falling edge, where they hold what the next
  // rising edge takes, and reported with the clock of that rising edge.
  always @(negedge clk) begin
    if (pan_valid) begin
      $fdisplay(log_file, "P %0d %0d %0d %06h", cycle, pan_first, pan_row, pan_data);
    end
    if (tile_valid) begin
      $fdisplay(log_file, "T %0d %0d %0d", cycle, tile_row, tile_col);
    end
    if (st_write) begin
      $fdisplay(log_file, "S %0d %0d %0d %016h", cycle, st_macro, st_address, st_data);
    end

    for (int g = FIRST_SITE_GATE; g < FIRST_SITE_GATE + SITE_GATES; g++) begin
      if (gated_seen[g]) begin
        $fdisplay(log_file, "Q %0d %s %0d", cycle, GATE_NAMES[g], edge_unit_scan);
      end
    end

    if (gated_seen[WORD_GATE]) begin
      $fdisplay(log_file, "W %0d %0d", cycle, edge_unit_scan);
    end

    // With scan_en high every gate must pass the edge.
    if (edge_unit_scan) begin
      for (int g = 0; g < GATES; g++) begin
        if (!gated_seen[g]) begin
          $fdisplay(log_file, "G %0d %s", cycle, GATE_NAMES[g]);
        end
      end
    end
    gated_seen = '0;

    for (int m = 0; m < 3; m++) begin
      if (edge_request[m] && !edge_scan[m]) begin
        $fdisplay(log_file, "A %0d %0d %0d", cycle, m, edge_write[m]);
      end
      if (edge_request[m] && edge_scan[m]) begin
        $fdisplay(log_file, "H %0d %0d %0d", cycle, m, edge_write[m]);
      end

      // The macro holds its output until the next read, so the read data
      // changes only on the edge after a read, even where scan_en opens the
      // capture gate on every edge. The first two edges come before the reset.
      if (cycle > 1 && line_read_data[m] != read_data_before[m] && !read_before[m]) begin
        $fdisplay(log_file, "R %0d %0d", cycle, m);
      end
`ifdef KIT_MEMORIES
      if (edge_men[m] != (edge_request[m] & ~edge_scan[m])
          || edge_men[m] && (edge_wen[m] != edge_write[m] || edge_ren[m] != !edge_write[m])) begin
        $fdisplay(log_file, "M %0d %0d %0d %0d %0d %0d %0d %0d", cycle, m, edge_men[m], edge_wen[m], edge_ren[m],
                  edge_request[m], edge_write[m], edge_scan[m]);
      end
`endif
`ifdef CHECK_CAPTURE_CLOCK
      // The first two edges come before the reset has cleared read_done.
      if (cycle > 1 && !edge_scan[m] && capture_seen[m] != read_before[m]) begin
        $fdisplay(log_file, "C %0d %0d %0d 0", cycle, m, capture_seen[m]);
      end
      if (cycle > 1 && edge_scan[m] && !capture_seen[m]) begin
        $fdisplay(log_file, "C %0d %0d 0 1", cycle, m);
      end
`endif
    end

`ifdef CHECK_CAPTURE_CLOCK
    capture_seen = '0;
`endif
    read_before = edge_request & ~edge_write & ~edge_scan;
    read_data_before = line_read_data;
    edge_request = line_request;
    edge_write = line_write;
    edge_scan = line_scan;
    edge_unit_scan = scan_en;
`ifdef KIT_MEMORIES
    edge_men = macro_men;
    edge_wen = macro_wen;
    edge_ren = macro_ren;
`endif
  end

endmodule
