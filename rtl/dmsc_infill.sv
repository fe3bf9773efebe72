// Directional infill: raw line buffer, five-row window and dense pan rows
//
// In line time n the line buffer gives rows n-4 to n-1 a word of four columns
// every two clocks, and row n is written into the slot of row n-4 on the clock
// after each read. The window slides one tile per two clocks past two site
// units: one fills dense pan row n-2, and in line times 4T+3 the other fills
// the lower sites of tile row T with row 4T+4 replaced by row 4T+3 for the
// statistics. Beat j of row n-2 leaves 9 clocks after the line start plus j,
// and the strobe of tile tx 9 clocks after it plus 2tx.

module dmsc_infill (
  input  logic        clk,
  input  logic        rst_n_int,
  input  logic        scan_en,
  input  logic [13:0] frame_lines,
  input  logic        line_start,
  input  logic [13:0] line_index,
  input  logic        pix_valid,
  input  logic [23:0] pix_data,
  output logic        pan_valid,
  output logic        pan_first,
  output logic [13:0] pan_row,
  output logic [23:0] pan_data,
  output logic        tile_valid,
  output logic [11:0] tile_row,
  output logic [8:0]  tile_col,
  output logic [11:0] tile_r,
  output logic [11:0] tile_g1,
  output logic [11:0] tile_g2,
  output logic [11:0] tile_b,
  output logic [11:0] tile_pan_upper0,
  output logic [11:0] tile_pan_upper1,
  output logic [11:0] tile_pan_lower0,
  output logic [11:0] tile_pan_lower1
);

  // Line attributes at the line start
  logic [14:0] lines_plus_one;
  logic        start_read;
  logic        start_write;

  assign lines_plus_one = {1'b0, frame_lines} + 15'd1;
  assign start_read = (line_index >= 14'd2) && ({1'b0, line_index} <= lines_plus_one);
  assign start_write = line_index < frame_lines;

  logic        line_read;
  logic        line_write;
  logic [1:0]  line_phase;
  logic        line_top;
  logic        line_bottom;
  logic [13:0] line_number;
  logic [8:1]  start_delay;

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      line_read <= 1'b0;
      line_write <= 1'b0;
      line_phase <= 2'd0;
      line_top <= 1'b0;
      line_bottom <= 1'b0;
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[7:1], line_start};
      if (line_start) begin
        line_read <= start_read;
        line_write <= start_write;
        line_phase <= line_index[1:0];
        line_top <= line_index == 14'd3;
        line_bottom <= line_index == frame_lines;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      line_number <= line_index;
    end
  end

  // Buffer access schedule
  // Word w is read on clock 2w+1 after the line start and written on clock
  // 2w+2, so the last write of a line (clock 1024) comes before the first read
  // of the next line at any line period.
  logic       buffer_run;
  logic [9:0] buffer_count;

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      buffer_run <= 1'b0;
      buffer_count <= '0;
    end else if (line_start) begin
      buffer_run <= start_read | start_write;
      buffer_count <= '0;
    end else if (buffer_run) begin
      buffer_run <= buffer_count != 10'd1023;
      buffer_count <= buffer_count + 10'd1;
    end
  end

  logic read_issue;
  logic read_first;
  logic read_last;

  assign read_issue = buffer_run & !buffer_count[0] & line_read;
  assign read_first = buffer_count[9:1] == 9'd0;
  assign read_last = &buffer_count[9:1];

  // Word tokens, one clock apart per stage
  logic [8:1] token;
  logic [7:1] token_first;
  logic [5:1] token_last;

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      token <= '0;
      token_first <= '0;
      token_last <= '0;
    end else begin
      token <= {token[7:1], read_issue};
      token_first <= {token_first[6:1], read_issue & read_first};
      token_last <= {token_last[4:1], read_issue & read_last};
    end
  end

  // Incoming row
  logic even_phase;
  logic odd_phase;
  logic word_phase;

  assign even_phase = line_start | (buffer_run & buffer_count[0]);
  assign odd_phase = buffer_run & !buffer_count[0] & !line_start;
  assign word_phase = buffer_run & buffer_count[0] & line_write;

  logic        live_even_clock;
  logic        live_odd_clock;
  logic        live_word_clock;
  logic [23:0] live_even;
  logic [23:0] live_odd;
  logic [3:0][11:0] live_word;

  dmsc_clock_gate u_live_even_gate (
    .clk         (clk),
    .enable      (pix_valid & even_phase),
    .test_enable (scan_en),
    .gated_clk   (live_even_clock)
  );

  dmsc_clock_gate u_live_odd_gate (
    .clk         (clk),
    .enable      (pix_valid & odd_phase),
    .test_enable (scan_en),
    .gated_clk   (live_odd_clock)
  );

  dmsc_clock_gate u_live_word_gate (
    .clk         (clk),
    .enable      (word_phase),
    .test_enable (scan_en),
    .gated_clk   (live_word_clock)
  );

  always_ff @(posedge live_even_clock) begin
    live_even <= pix_data;
  end

  always_ff @(posedge live_odd_clock) begin
    live_odd <= pix_data;
  end

  always_ff @(posedge live_word_clock) begin
    live_word <= {live_odd, live_even};
  end

  // Line buffer macros
  // Macro m keeps bits 4m+3:4m of every pixel. Slot s (row y with y mod 4 =
  // s) takes bits 16s+15:16s, pixel p of the word bits 16s+4p+3:16s+4p, so a
  // row write is byte-aligned in every macro.
  logic [2:0][63:0] read_data;
  logic [2:0][63:0] write_data;
  logic [63:0]      write_mask;
  logic             memory_request;

  assign memory_request = buffer_run & (buffer_count[0] ? line_write : line_read);
  assign write_mask = 64'hFFFF << {line_phase, 4'd0};

  for (genvar m = 0; m < 3; m++) begin : g_write_nibbles
    assign write_data[m] = {4{live_odd[12 + 4 * m +: 4], live_odd[4 * m +: 4], live_even[12 + 4 * m +: 4], live_even[4 * m +: 4]}};
  end

  dmsc_sram_512x64 u_line0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (memory_request),
    .write      (buffer_count[0]),
    .address    (buffer_count[9:1]),
    .write_data (write_data[0]),
    .write_mask (write_mask),
    .read_data  (read_data[0])
  );

  dmsc_sram_512x64 u_line1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (memory_request),
    .write      (buffer_count[0]),
    .address    (buffer_count[9:1]),
    .write_data (write_data[1]),
    .write_mask (write_mask),
    .read_data  (read_data[1])
  );

  dmsc_sram_512x64 u_line2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (memory_request),
    .write      (buffer_count[0]),
    .address    (buffer_count[9:1]),
    .write_data (write_data[2]),
    .write_mask (write_mask),
    .read_data  (read_data[2])
  );

  logic [3:0][3:0][11:0] buffer_word;

  for (genvar s = 0; s < 4; s++) begin : g_slots
    for (genvar p = 0; p < 4; p++) begin : g_pixels
      assign buffer_word[s][p] = {read_data[2][16 * s + 4 * p +: 4], read_data[1][16 * s + 4 * p +: 4], read_data[0][16 * s + 4 * p +: 4]};
    end
  end

  // Window rows
  // The window keeps the buffer's slot order, so window row i holds the frame
  // row that is i modulo 4 and row 4 the incoming row. Only two line times
  // read rows beyond the frame: in line time 3 row -1 (slot 3) takes row 0,
  // and in line time H the incoming row takes row H-1 (slot 3). Line times 2
  // and H+1 leave the all-pan rows 0 and H-1, where no site reads them.
  logic window_top;
  logic window_bottom;

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      window_top <= 1'b0;
      window_bottom <= 1'b0;
    end else if (start_delay[3]) begin
      window_top <= line_top;
      window_bottom <= line_bottom;
    end
  end

  logic [4:0][3:0][11:0] word_rows;

  assign word_rows[2:0] = buffer_word[2:0];
  assign word_rows[3] = window_top ? buffer_word[0] : buffer_word[3];
  assign word_rows[4] = window_bottom ? buffer_word[3] : live_word;

  // Window registers
  logic                  window_clock;
  logic [4:0][3:0][11:0] window_current;
  logic [4:0][11:0]      window_previous;

  dmsc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (token[3]),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_current <= word_rows;
    for (int k = 0; k < 5; k++) begin
      window_previous[k] <= window_current[k][3];
    end
  end

  // Site windows
  // Columns -1 and 2,048 take the stripe's edge columns at tiles 0 and 511.
  logic                  site_active;
  logic                  site_first;
  logic                  site_last;
  logic [4:0][5:0][11:0] site_window;
  logic [4:0][5:0][11:0] lower_window;

  assign site_active = token[4] | token[5];
  assign site_first = token_first[4] | token_first[5];
  assign site_last = token_last[4] | token_last[5];

  for (genvar k = 0; k < 5; k++) begin : g_site_rows
    assign site_window[k][0] = site_first ? window_current[k][0] : window_previous[k];
    assign site_window[k][4:1] = window_current[k];
    assign site_window[k][5] = site_last ? window_current[k][3] : word_rows[k][0];
  end

  // Row 4T+4 of the lower sites is replaced by the incoming row 4T+3.
  assign lower_window = {site_window[4], site_window[4], site_window[2:0]};

  // Site units
  logic        site_main;
  logic        site_lower;
  logic        site_stats;
  logic [1:0]  site_pan_slot;

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      site_main <= 1'b0;
      site_lower <= 1'b0;
      site_stats <= 1'b0;
      site_pan_slot <= 2'd0;
    end else if (start_delay[4]) begin
      site_main <= line_phase[0] == line_phase[1];
      site_lower <= line_phase == 2'd0;
      site_stats <= (line_phase == 2'd3) & line_write;
      site_pan_slot <= line_phase + 2'd2;
    end
  end

  logic [11:0] main_pan;
  logic [11:0] lower_pan;

  dmsc_infill_site u_main_site (
    .clk       (clk),
    .rst_n_int (rst_n_int),
    .scan_en   (scan_en),
    .valid     (site_active & site_main),
    .lower     (site_lower),
    .right     (token[5]),
    .window    (site_window),
    .pan       (main_pan)
  );

  dmsc_infill_site u_lower_site (
    .clk       (clk),
    .rst_n_int (rst_n_int),
    .scan_en   (scan_en),
    .valid     (site_active & site_stats),
    .lower     (1'b1),
    .right     (token[5]),
    .window    (lower_window),
    .pan       (lower_pan)
  );

  // Output attributes
  logic        output_colour;
  logic        output_stats;
  logic [13:0] output_row;

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      output_colour <= 1'b0;
      output_stats <= 1'b0;
    end else if (start_delay[7]) begin
      output_colour <= line_phase[0] == line_phase[1];
      output_stats <= (line_phase == 2'd3) & line_write;
    end
  end

  // The row number changes a clock after the site controls, because beat
  // 1,023 leaves on the clock at which a line period of 1,024 reloads them.
  always_ff @(posedge clk) begin
    if (start_delay[8]) begin
      output_row <= line_number - 14'd2;
    end
  end

  // Pan and colour delay to the site results
  logic             delay_early_clock;
  logic             delay_late_clock;
  logic             colour_early_clock;
  logic             colour_late_clock;
  logic [3:0][11:0] delay_early;
  logic [2:0][11:0] delay_late;
  logic [1:0][11:0] colour_early;
  logic [1:0][11:0] colour_late;
  logic [11:0]      lower_left;

  dmsc_clock_gate u_delay_early_gate (
    .clk         (clk),
    .enable      (token[5]),
    .test_enable (scan_en),
    .gated_clk   (delay_early_clock)
  );

  dmsc_clock_gate u_delay_late_gate (
    .clk         (clk),
    .enable      (token[7]),
    .test_enable (scan_en),
    .gated_clk   (delay_late_clock)
  );

  dmsc_clock_gate u_colour_early_gate (
    .clk         (clk),
    .enable      (token[5] & site_stats),
    .test_enable (scan_en),
    .gated_clk   (colour_early_clock)
  );

  dmsc_clock_gate u_colour_late_gate (
    .clk         (clk),
    .enable      (token[7] & output_stats),
    .test_enable (scan_en),
    .gated_clk   (colour_late_clock)
  );

  always_ff @(posedge delay_early_clock) begin
    delay_early <= window_current[site_pan_slot];
  end

  always_ff @(posedge delay_late_clock) begin
    delay_late <= delay_early[3:1];
  end

  always_ff @(posedge colour_early_clock) begin
    colour_early <= window_current[2][2:1];
  end

  always_ff @(posedge colour_late_clock) begin
    colour_late <= colour_early;
    lower_left <= lower_pan;
  end

  // Dense pan beats
  logic pan_clock;

  dmsc_clock_gate u_pan_gate (
    .clk         (clk),
    .enable      (token[7] | token[8]),
    .test_enable (scan_en),
    .gated_clk   (pan_clock)
  );

  always_ff @(posedge pan_clock) begin
    if (token[7]) begin
      pan_data <= {output_colour ? main_pan : delay_early[1], delay_early[0]};
    end else begin
      pan_data <= {delay_late[2], output_colour ? main_pan : delay_late[1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      pan_valid <= 1'b0;
      pan_first <= 1'b0;
      tile_valid <= 1'b0;
    end else begin
      pan_valid <= token[7] | token[8];
      pan_first <= token_first[7];
      tile_valid <= token[7] & output_stats;
    end
  end

  always_ff @(posedge clk) begin
    if (token[7]) begin
      tile_col <= token_first[7] ? 9'd0 : tile_col + 9'd1;
    end
  end

  assign pan_row = output_row;

  // Tile statistics inputs
  assign tile_row = output_row[13:2];
  assign tile_r = delay_late[0];
  assign tile_g1 = delay_late[1];
  assign tile_g2 = colour_late[0];
  assign tile_b = colour_late[1];
  assign tile_pan_upper0 = pan_data[23:12];
  assign tile_pan_upper1 = main_pan;
  assign tile_pan_lower0 = lower_left;
  assign tile_pan_lower1 = lower_pan;

endmodule
