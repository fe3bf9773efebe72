// Pan-sharpening
//
// In line time y + 12 we read the coefficients of output row y from the tile
// memory, one tile column every other clock with both coefficient rows in one
// request, and blend them between rows and then between columns into six
// values per pixel. Each colour is then slope x pan plus offset, rounded and
// clamped, two pixels a clock, with beat j of the row leaving K - 3 + j clocks
// after the line start.

module dmsc_sharpen (
  input  logic        clk,
  input  logic        rst_n_int,
  input  logic        line_start,
  input  logic [13:0] line_index,
  /* verilator lint_off UNUSEDSIGNAL */
  // Frames are whole tile rows, so bits 1:0 are always 0.
  input  logic [13:0] frame_lines,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        delayed_valid,
  input  logic [23:0] delayed_data,
  output logic        sh_read,
  output logic [8:0]  sh_address,
  output logic [1:0]  sh_macro_a,
  output logic [1:0]  sh_macro_b,
  output logic        sh_same,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bit 63 of a coefficient word is always 0.
  input  logic [63:0] sh_data_a,
  input  logic [63:0] sh_data_b,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        sh_out_valid,
  output logic        sh_out_first,
  output logic        sh_out_last,
  output logic [95:0] sh_out_data
);

  localparam int K = 58;

  // Column u, read at clock c, first serves beat 2u - 1, which reaches the
  // output register at c + 7. Beat 0 is there K - 3 clocks after the line
  // start, so column 0 is read at K - 11.
  localparam int READ_LEAD = K - 11;

  logic        row_go;
  logic [5:0]  lead_count;
  logic [13:0] setup_index;
  logic [13:0] index_from_top;
  logic [11:0] last_row;
  logic [11:0] tile_raw;
  logic        top;
  logic        bottom;
  logic [11:0] row_tile;
  logic        row_same;
  logic [1:0]  row_phase;
  logic        row_zero;
  logic [1:0]  row_macro_a;
  logic [1:0]  row_macro_b;
  logic [1:0]  tile_macro;
  logic        read_start;
  logic        reading;
  logic [1:0]  read_phase;
  logic        read_row_zero;
  logic [6:1]  column_valid;
  logic [5:1]  column_first;
  logic [6:1]  column_last;
  logic        column_load;
  logic        column_shift;
  logic        column_final;
  logic        offset_load;
  logic        offset_shift;
  logic        offset_final;
  logic        offset_beat_odd;
  logic [13:0] vertical [3];
  logic [1:0]  vertical_phase;
  logic        vertical_same;
  logic        beat_running;
  logic [9:0]  beat_index;
  logic        beat_row_zero;
  logic        blend_valid;
  logic        blend_first;
  logic        blend_last;
  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic [23:0] pan_held;
  logic [23:0] pan_out;
  logic [16:0] slope_blend [2][3];
  logic [15:0] offset_blend [2][3];
  logic [11:0] colour [2][3];

  // (tile + 1) mod 3, the tile memory's macro of a coefficient row
  function automatic logic [1:0] coefficient_macro(input logic [11:0] tile);
    logic [2:0] residue;
    residue = 3'd1;
    for (int i = 0; i < 12; i++) begin
      if (tile[i]) begin
        residue = residue + ((i % 2 == 0) ? 3'd1 : 3'd2);
        residue = (residue >= 3'd3) ? residue - 3'd3 : residue;
      end
    end
    return residue[1:0];
  endfunction

  // Row set-up
  // Output row y = line_index - 12 blends tile rows floor((y - 2) / 4) and the
  // next, clamped to the frame, with weight 2 ((y - 2) mod 4) + 1 on the
  // lower one.
  assign row_go = line_start & (line_index >= 14'd12);

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      lead_count <= '0;
    end else if (row_go) begin
      lead_count <= 6'd1;
    end else if (lead_count == 6'(READ_LEAD - 1)) begin
      lead_count <= '0;
    end else if (lead_count != '0) begin
      lead_count <= lead_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_go) begin
      setup_index <= line_index;
    end
  end

  assign index_from_top = setup_index - 14'd14;
  assign last_row = frame_lines[13:2] - 12'd1;
  assign tile_raw = index_from_top[13:2];
  assign top = setup_index < 14'd14;
  assign bottom = tile_raw >= last_row;

  always_ff @(posedge clk) begin
    if (lead_count == 6'd1) begin
      row_tile <= top ? '0 : (bottom ? last_row : tile_raw);
      row_same <= top | bottom;
      row_phase <= index_from_top[1:0];
      row_zero <= setup_index == 14'd12;
    end
  end

  assign tile_macro = coefficient_macro(row_tile);

  always_ff @(posedge clk) begin
    if (lead_count == 6'd2) begin
      row_macro_a <= tile_macro;
      row_macro_b <= row_same ? tile_macro : (tile_macro == 2'd2 ? 2'd0 : tile_macro + 2'd1);
    end
  end

  // Coefficient reads
  assign read_start = lead_count == 6'(READ_LEAD - 1);

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      reading <= 1'b0;
      sh_read <= 1'b0;
      sh_address <= '0;
    end else if (read_start) begin
      reading <= 1'b1;
      sh_read <= 1'b1;
      sh_address <= '0;
    end else if (reading && sh_read) begin
      sh_read <= 1'b0;
      reading <= sh_address != 9'd511;
    end else if (reading) begin
      sh_read <= 1'b1;
      sh_address <= sh_address + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      sh_macro_a <= row_macro_a;
      sh_macro_b <= row_macro_b;
      sh_same <= row_same;
      read_phase <= row_phase;
      read_row_zero <= row_zero;
    end
  end

  // Column pipeline
  // Data of a read at c is at the tile memory's port in c + 2 and c + 3. The
  // three vertical blends take the slopes in c + 2 and the offsets in c + 3,
  // so the offsets run a clock behind the slopes from here on. Column u >= 1
  // shifts in at c + 4, column 0 loads both sides a clock later, and after
  // column 511 the last beat needs the right column alone. Loading column 0
  // late keeps it off the previous row's last beat when rows follow back to
  // back.
  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      column_valid <= '0;
    end else begin
      column_valid <= {column_valid[5:1], sh_read};
    end
  end

  always_ff @(posedge clk) begin
    column_first <= {column_first[4:1], sh_address == 9'd0};
    column_last <= {column_last[5:1], sh_address == 9'd511};
    offset_beat_odd <= beat_index[0];
  end

  assign column_shift = column_valid[3] & ~column_first[3];
  assign column_load = column_valid[4] & column_first[4];
  assign column_final = column_valid[5] & column_last[5];
  assign offset_shift = column_valid[4] & ~column_first[4];
  assign offset_load = column_valid[5] & column_first[5];
  assign offset_final = column_valid[6] & column_last[6];

  always_ff @(posedge clk) begin
    if (column_valid[1] && column_first[1]) begin
      vertical_phase <= read_phase;
      vertical_same <= sh_same;
    end
  end

  // Field blends
  for (genvar c = 0; c < 3; c++) begin : g_field
    logic [10:0] lane_a;
    logic [10:0] lane_b;

    assign lane_a = column_valid[3] ? {sh_data_a[42 + 10 * c], sh_data_a[33 + 10 * c +: 10]} : sh_data_a[11 * c +: 11];
    assign lane_b = column_valid[3] ? {sh_data_b[42 + 10 * c], sh_data_b[33 + 10 * c +: 10]} : sh_data_b[11 * c +: 11];

    dmsc_sharpen_vertical u_vertical (
      .field_a  (lane_a),
      .field_b  (lane_b),
      .same     (vertical_same),
      .phase    (vertical_phase),
      .vertical (vertical[c])
    );

    dmsc_sharpen_field #(
      .WIDTH (11)
    ) u_slope (
      .clk           (clk),
      .vertical_next (vertical[c]),
      .vertical_load (column_valid[2]),
      .column_load   (column_load),
      .column_shift  (column_shift),
      .column_final  (column_final),
      .beat_odd      (beat_index[0]),
      .blend_0       (slope_blend[0][c]),
      .blend_1       (slope_blend[1][c])
    );

    dmsc_sharpen_field #(
      .WIDTH (10)
    ) u_offset (
      .clk           (clk),
      .vertical_next (vertical[c][12:0]),
      .vertical_load (column_valid[3]),
      .column_load   (offset_load),
      .column_shift  (offset_shift),
      .column_final  (offset_final),
      .beat_odd      (offset_beat_odd),
      .blend_0       (offset_blend[0][c]),
      .blend_1       (offset_blend[1][c])
    );
  end

  // Beats
  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      beat_running <= 1'b0;
      beat_index <= '0;
    end else if (column_load) begin
      beat_running <= 1'b1;
      beat_index <= '0;
    end else if (beat_running) begin
      beat_running <= beat_index != 10'd1023;
      beat_index <= beat_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (column_load) begin
      beat_row_zero <= read_row_zero;
    end
  end

  // Colours
  for (genvar p = 0; p < 2; p++) begin : g_pixel
    for (genvar c = 0; c < 3; c++) begin : g_colour
      dmsc_sharpen_colour u_colour (
        .clk    (clk),
        .slope  (slope_blend[p][c]),
        .offset (offset_blend[p][c]),
        .pan    (delayed_data[12 * p +: 12]),
        .colour (colour[p][c])
      );
    end
  end

  always_ff @(posedge clk) begin
    pan_held <= delayed_data;
    pan_out <= pan_held;
  end

  // Output
  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      blend_valid <= 1'b0;
      blend_first <= 1'b0;
      blend_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      sh_out_valid <= 1'b0;
      sh_out_first <= 1'b0;
      sh_out_last <= 1'b0;
    end else begin
      blend_valid <= beat_running;
      blend_first <= beat_running & beat_row_zero & (beat_index == 10'd0);
      blend_last <= beat_running & (beat_index == 10'd1023);
      product_valid <= blend_valid;
      product_first <= blend_first;
      product_last <= blend_last;
      sh_out_valid <= product_valid;
      sh_out_first <= product_first;
      sh_out_last <= product_last;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_out
    assign sh_out_data[48 * p +: 12] = pan_out[12 * p +: 12];
    assign sh_out_data[48 * p + 12 +: 12] = colour[p][0];
    assign sh_out_data[48 * p + 24 +: 12] = colour[p][1];
    assign sh_out_data[48 * p + 36 +: 12] = colour[p][2];
  end

  // Checks
  // The pan delay's beat must sit beside its blend, and at most one column
  // event and one vertical blend happen in a clock. Reset only disables these
  // checks, which are no synchronous use of it.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n_int) blend_valid == delayed_valid);
  assert property (@(posedge clk) disable iff (!rst_n_int) !(column_load && column_shift));
  assert property (@(posedge clk) disable iff (!rst_n_int) !(column_load && column_final));
  assert property (@(posedge clk) disable iff (!rst_n_int) !(column_shift && column_final));
  assert property (@(posedge clk) disable iff (!rst_n_int) !(column_valid[2] && column_valid[3]));
  /* verilator lint_on SYNCASYNCNET */

endmodule
