// Regression solver
//
// Each tile gets a slot of 8 clocks, in which we read the next column of
// three statistics rows while the tile runs through a fixed 26-clock pipeline
// of window sums, variance, normalized reciprocal with one Newton step, slopes
// and offsets. All 24 multiplies of a slot go to SOLVER_LANES shared lanes by
// a table that repeats every slot, and each pipeline step's registers are
// clocked once a slot by the gate of their phase. A row's read of column 0
// takes the slot before its tile 0, which at the shortest line period is the
// previous row's tile 511 slot, so the lanes see one unbroken stream of slots.

module dmsc_solver #(
  parameter int SOLVER_LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n_int,
  input  logic             scan_en,
  input  logic             line_start,
  input  logic [13:0]      line_index,
  input  logic [13:0]      frame_lines,
  input  logic [15:0]      var_epsilon,
  output logic [2:0]       solver_read_enable,
  output logic [8:0]       solver_read_address,
  input  logic [2:0]       solver_read_valid,
  input  logic [2:0][63:0] solver_read_data,
  output logic             solver_write,
  output logic [1:0]       solver_write_macro,
  output logic [8:0]       solver_write_address,
  output logic [63:0]      solver_write_data
);

  // Lane operations, numbered in the order of their phase in the slot
  //
  //   op      phase  issue  a x b
  //   0..2    0      8      B x P of rows top, middle, bottom
  //   3       1      9      M x S0
  //   4       1      9      SC x SP for R
  //   5       2      10     SC x SP for G
  //   6       2      18     SL x SP for R
  //   7..9    3      3      P x P of rows top, middle, bottom
  //   10      3      19     SL x SP for G
  //   11      4      4      SP x SP
  //   12      4      12     S0 x (ERR >> 10)
  //   13      4      12     SC x SP for B
  //   14      4      20     SL x SP for B
  //   15..17  5      5      R x P of rows top, middle, bottom
  //   18..20  6      6      G x P of rows top, middle, bottom
  //   21..23  7      15     CN x S1 for R, G, B
  //
  // Issue is in clocks from the slot start, where the column read is made,
  // and a product is ready two clocks after issue. Op k runs on lane
  // k mod SOLVER_LANES, and no phase has more than four ops. The colours of
  // SC x SP and SL x SP are a clock or two apart, so that one covariance path
  // and one offset path serve all three.
  localparam int OPS = 24;
  localparam int OP_PHASE [OPS] = '{0, 0, 0, 1, 1, 2, 2, 3, 3, 3, 3, 4,
                                    4, 4, 4, 5, 5, 5, 6, 6, 6, 7, 7, 7};
  localparam int OP_BLUE_PAN = 0;
  localparam int OP_SEED_CHECK = 3;
  localparam int OP_PAN_SQUARE = 7;
  localparam int OP_SUM_SQUARE = 11;
  localparam int OP_NEWTON = 12;
  localparam int OP_RED_PAN = 15;
  localparam int OP_GREEN_PAN = 18;
  localparam int OP_SLOPE = 21;
  localparam int OP_SUM_PRODUCT [3] = '{4, 5, 13};
  localparam int OP_OFFSET [3] = '{6, 10, 14};

  // Rounding term of the offset plus 4,608 x 2^12, which moves the quotient
  // over 9 into [0, 9216) where the multiply by 7,282 is exact
  localparam logic signed [28:0] OFFSET_BIAS = 29'sd18432 + 29'sd18874368;

  function automatic int op_lane(input int op);
    return op % SOLVER_LANES;
  endfunction

  function automatic logic lane_has_op(input int lane, input logic [2:0] slot_phase);
    logic used;
    used = 1'b0;
    for (int op = 0; op < OPS; op++) begin
      if (op_lane(op) == lane && 3'(OP_PHASE[op]) == slot_phase) begin
        used = 1'b1;
      end
    end
    return used;
  endfunction

  function automatic int cross_op(input int colour, input int row);
    if (colour == 0) begin
      return OP_RED_PAN + row;
    end
    if (colour == 1) begin
      return OP_GREEN_PAN + row;
    end
    return OP_BLUE_PAN + row;
  endfunction

  function automatic logic [1:0] next_macro(input logic [1:0] macro);
    return (macro == 2'd2) ? 2'd0 : macro + 2'd1;
  endfunction

  function automatic logic [1:0] previous_macro(input logic [1:0] macro);
    return (macro == 2'd0) ? 2'd2 : macro - 2'd1;
  endfunction

  // Sum of three columns, with the tile 0 and tile 511 columns clamped
  function automatic logic [27:0] window_sum(input logic [25:0] older,
                                             input logic [25:0] newer,
                                             input logic [25:0] incoming,
                                             input logic        first,
                                             input logic        last);
    logic [25:0] left;
    logic [25:0] right;
    left = first ? newer : older;
    right = last ? newer : incoming;
    return 28'(left) + 28'(newer) + 28'(right);
  endfunction

  // Control
  logic              row_line;
  logic              first_line;
  logic              last_line;
  logic [2:0]        phase;
  logic              tick;
  logic              running;
  logic              row_pending;
  logic [3:0]        row_wait;
  logic              row_begin;
  logic              pending_first;
  logic              pending_last;
  logic [1:0]        pending_mid;
  logic              fetch_valid;
  logic              fetch_continue;
  logic [8:0]        fetch_column;
  logic [1:0]        fetch_mid;
  logic              fetch_first_row;
  logic              fetch_last_row;
  logic [1:0]        row_macro [3];
  logic [2:0]        fetch_mask;
  logic [2:0]        solve_valid;
  logic [8:0]        solve_tile [3];
  logic [1:0]        solve_mid [3];
  logic [1:0]        solve_first;
  logic [1:0]        solve_last;
  logic              write_load;
  logic [1:0]        write_delay;

  // Clocks
  logic [7:0]        phase_load;
  logic [7:0]        phase_clk;
  logic [2:0]        row_capture;
  logic [2:0]        row_clk;
  logic              write_clk;
  logic              quotient_load;
  logic              quotient_clk;

  // Statistics rows
  logic [47:0]       row_value [3];
  logic [11:0]       row_pan [3];
  logic [11:0]       row_colour [3][3];

  // Lanes
  logic signed [16:0] op_a [OPS];
  logic signed [16:0] op_b [OPS];
  logic signed [16:0] lane_a [SOLVER_LANES];
  logic signed [16:0] lane_b [SOLVER_LANES];
  logic [SOLVER_LANES-1:0] lane_issue;
  logic [SOLVER_LANES-1:0] lane_finish;
  logic signed [33:0] lane_product [SOLVER_LANES];
  logic signed [33:0] op_product [OPS];

  // Column and window sums
  logic [13:0]       column_pan_new;
  logic [13:0]       column_pan [2];
  logic [15:0]       sum_pan_next;
  logic [15:0]       sum_pan;
  logic [13:0]       column_colour_new [3];
  logic [13:0]       column_colour [3][2];
  logic [15:0]       sum_colour_next [3];
  logic [15:0]       sum_colour [3];
  logic [25:0]       column_square_new;
  logic [25:0]       column_square [2];
  logic [27:0]       sum_square_next;
  logic [27:0]       sum_square;
  logic [25:0]       column_cross_new [3];
  logic [27:0]       sum_cross_next [3];
  logic [27:0]       sum_cross [3];
  logic [15:0]       sum_pan_copy [2];
  logic [15:0]       sum_colour_copy [3][2];

  // Reciprocal
  logic [31:0]       denominator_full;
  logic [31:0]       denominator_next;
  logic [31:0]       denominator;
  logic [31:0]       normal [6];
  logic [4:0]        exponent_next;
  logic [4:0]        exponent;
  logic [15:0]       mantissa;
  logic [15:0]       seed_next;
  logic [15:0]       seed;
  logic signed [33:0] seed_residual;
  logic signed [15:0] seed_error;
  logic signed [16:0] newton_step;
  logic [16:0]       reciprocal_sum;
  logic [15:0]       reciprocal;

  // Slopes and offsets
  logic [27:0]       cross_pick;
  logic [30:0]       sum_product_pick;
  logic signed [31:0] covariance;
  logic signed [44:0] shift_result;
  logic signed [15:0] scaled_next;
  logic signed [15:0] scaled_covariance [3];
  logic signed [33:0] slope_round [3];
  logic signed [13:0] slope_wide [3];
  logic signed [10:0] slope_next [3];
  logic signed [10:0] slope [3];
  logic [15:0]       colour_pick;
  logic [28:0]       offset_product_pick;
  logic signed [28:0] offset_numerator;
  logic signed [15:0] quotient_next;
  logic signed [15:0] quotient;
  // Only bits [25:16] of the product by 7,282 are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0]       ninth;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [9:0] offset_next;
  logic signed [9:0] offset_red;
  logic signed [9:0] offset_green;

  // Line schedule
  // Coefficient row T starts with line 4T + 7, and its column 0 read comes
  // 12 clocks after that line start, the latest clock at which the
  // statistics of column 0 of row T + 1 can be written. A write in the same
  // clock wins the macro, so the read sees it a clock later.
  assign row_line = line_start
                  && line_index[1:0] == 2'd3
                  && line_index >= 14'd7
                  && line_index <= frame_lines + 14'd3;
  assign first_line = line_index == 14'd7;
  assign last_line = line_index == frame_lines + 14'd3;

  // Slot phase
  // Phase 0 falls on the column 0 read of the frame's first row. Later rows
  // wait for phase 0, which adds 4 clocks to every other row at an odd line
  // period and keeps each row's slots on the same grid as the previous row's.
  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      phase <= '0;
    end else if (row_line && first_line) begin
      phase <= 3'd5;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  assign tick = phase == 3'd7;

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      row_pending <= 1'b0;
      row_wait <= '0;
    end else if (row_line) begin
      row_pending <= 1'b1;
      row_wait <= 4'd10;
    end else begin
      if (row_wait != '0) begin
        row_wait <= row_wait - 4'd1;
      end
      if (row_begin) begin
        row_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_line) begin
      pending_first <= first_line;
      pending_last <= last_line;
      pending_mid <= first_line ? 2'd0 : next_macro(pending_mid);
    end
  end

  assign row_begin = tick && row_pending && row_wait == '0;

  // Column fetch
  assign fetch_continue = fetch_valid && fetch_column != 9'd511;

  // The row fields choose the clock gates of the row registers, so they are
  // reset with the valid flag.
  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      fetch_valid <= 1'b0;
      fetch_mid <= '0;
      fetch_first_row <= 1'b0;
      fetch_last_row <= 1'b0;
    end else if (tick) begin
      fetch_valid <= row_begin || fetch_continue;
      if (row_begin) begin
        fetch_mid <= pending_mid;
        fetch_first_row <= pending_first;
        fetch_last_row <= pending_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      fetch_column <= row_begin ? 9'd0 : fetch_column + 9'd1;
    end
  end

  // Rows T - 1, T and T + 1, clamped to the frame. A clamped row is read once
  // and captured into both of its row registers.
  assign row_macro[0] = fetch_first_row ? fetch_mid : previous_macro(fetch_mid);
  assign row_macro[1] = fetch_mid;
  assign row_macro[2] = fetch_last_row ? fetch_mid : next_macro(fetch_mid);

  for (genvar m = 0; m < 3; m++) begin : g_mask
    assign fetch_mask[m] = row_macro[0] == 2'(m) || row_macro[1] == 2'(m) || row_macro[2] == 2'(m);
  end

  assign solver_read_enable = (fetch_valid && phase == 3'd0) ? fetch_mask : 3'b000;
  assign solver_read_address = fetch_column;

  // Tile solve
  // The tile of a slot is the column fetched in the slot before, and its
  // descriptor follows the pipeline for three slots.
  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      solve_valid <= '0;
    end else if (tick) begin
      solve_valid <= {solve_valid[1:0], fetch_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      solve_tile[0] <= fetch_column;
      solve_tile[1] <= solve_tile[0];
      solve_tile[2] <= solve_tile[1];
      solve_mid[0] <= fetch_mid;
      solve_mid[1] <= solve_mid[0];
      solve_mid[2] <= solve_mid[1];
      solve_first <= {solve_first[0], fetch_column == 9'd0};
      solve_last <= {solve_last[0], fetch_column == 9'd511};
    end
  end

  assign running = row_pending || fetch_valid || (|solve_valid);

  // Phase clocks
  // A register of step k of the pipeline is loaded at the edge that ends
  // clock k - 1 of the slot, through the gate of phase k mod 8.
  for (genvar q = 0; q < 8; q++) begin : g_phase
    assign phase_load[q] = running && phase == 3'((q + 7) % 8);

    dmsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (phase_load[q]),
      .test_enable (scan_en),
      .gated_clk   (phase_clk[q])
    );
  end

  // Row capture
  // Read data is at the port for one clock, 2 or 3 clocks after the read,
  // and is used directly in clock 3 when the read had to wait.
  for (genvar r = 0; r < 3; r++) begin : g_row
    logic [47:0] data;
    logic [47:0] word;

    always_comb begin
      case (row_macro[r])
        2'd0: begin
          row_capture[r] = solver_read_valid[0];
          data = solver_read_data[0][47:0];
        end
        2'd1: begin
          row_capture[r] = solver_read_valid[1];
          data = solver_read_data[1][47:0];
        end
        default: begin
          row_capture[r] = solver_read_valid[2];
          data = solver_read_data[2][47:0];
        end
      endcase
    end

    dmsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_capture[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[r])
    );

    always_ff @(posedge row_clk[r]) begin
      word <= data;
    end

    assign row_value[r] = row_capture[r] ? data : word;
    assign row_colour[0][r] = row_value[r][11:0];
    assign row_colour[1][r] = row_value[r][23:12];
    assign row_colour[2][r] = row_value[r][35:24];
    assign row_pan[r] = row_value[r][47:36];
  end

  // Lane operands
  always_comb begin
    for (int row = 0; row < 3; row++) begin
      op_a[OP_PAN_SQUARE + row] = 17'(row_pan[row]);
      op_b[OP_PAN_SQUARE + row] = 17'(row_pan[row]);
      for (int colour = 0; colour < 3; colour++) begin
        op_a[cross_op(colour, row)] = 17'(row_colour[colour][row]);
        op_b[cross_op(colour, row)] = 17'(row_pan[row]);
      end
    end
    for (int colour = 0; colour < 3; colour++) begin
      op_a[OP_SLOPE + colour] = 17'(scaled_covariance[colour]);
      op_b[OP_SLOPE + colour] = 17'(reciprocal);
      op_a[OP_OFFSET[colour]] = 17'(slope[colour]);
    end
    op_a[OP_SUM_PRODUCT[0]] = 17'(sum_colour[0]);
    op_b[OP_SUM_PRODUCT[0]] = 17'(sum_pan);
    op_a[OP_SUM_PRODUCT[1]] = 17'(sum_colour[1]);
    op_b[OP_SUM_PRODUCT[1]] = 17'(sum_pan);
    op_a[OP_SUM_PRODUCT[2]] = 17'(sum_colour_copy[2][0]);
    op_b[OP_SUM_PRODUCT[2]] = 17'(sum_pan_copy[0]);
    op_b[OP_OFFSET[0]] = 17'(sum_pan_copy[0]);
    op_b[OP_OFFSET[1]] = 17'(sum_pan_copy[0]);
    op_b[OP_OFFSET[2]] = 17'(sum_pan_copy[1]);
    op_a[OP_SUM_SQUARE] = 17'(sum_pan);
    op_b[OP_SUM_SQUARE] = 17'(sum_pan);
    op_a[OP_SEED_CHECK] = 17'(mantissa);
    op_b[OP_SEED_CHECK] = 17'(seed);
    op_a[OP_NEWTON] = 17'(seed);
    op_b[OP_NEWTON] = 17'(seed_error);
  end

  // Lanes
  for (genvar l = 0; l < SOLVER_LANES; l++) begin : g_lane
    always_comb begin
      lane_a[l] = '0;
      lane_b[l] = '0;
      for (int op = 0; op < OPS; op++) begin
        if (op_lane(op) == l && phase == 3'(OP_PHASE[op])) begin
          lane_a[l] = op_a[op];
          lane_b[l] = op_b[op];
        end
      end
    end

    assign lane_issue[l] = running && lane_has_op(l, phase);
    assign lane_finish[l] = running && lane_has_op(l, phase - 3'd1);

    dmsc_solver_lane u_lane (
      .clk       (clk),
      .scan_en   (scan_en),
      .issue     (lane_issue[l]),
      .finish    (lane_finish[l]),
      .operand_a (lane_a[l]),
      .operand_b (lane_b[l]),
      .product   (lane_product[l])
    );
  end

  for (genvar op = 0; op < OPS; op++) begin : g_op
    assign op_product[op] = lane_product[op_lane(op)];
  end

  // Clock 3: column sums of P, R, G and B and their windows
  assign column_pan_new = 14'(row_pan[0]) + 14'(row_pan[1]) + 14'(row_pan[2]);
  assign sum_pan_next = 16'(window_sum(26'(column_pan[0]), 26'(column_pan[1]),
                                       26'(column_pan_new), solve_first[0], solve_last[0]));

  for (genvar c = 0; c < 3; c++) begin : g_colour_sum
    assign column_colour_new[c] = 14'(row_colour[c][0]) + 14'(row_colour[c][1]) + 14'(row_colour[c][2]);
    assign sum_colour_next[c] = 16'(window_sum(26'(column_colour[c][0]), 26'(column_colour[c][1]),
                                               26'(column_colour_new[c]), solve_first[0], solve_last[0]));
  end

  // Clock 5: sum of P^2
  assign column_square_new = 26'(op_product[OP_PAN_SQUARE][23:0])
                           + 26'(op_product[OP_PAN_SQUARE + 1][23:0])
                           + 26'(op_product[OP_PAN_SQUARE + 2][23:0]);
  assign sum_square_next = window_sum(column_square[0], column_square[1], column_square_new,
                                      solve_first[0], solve_last[0]);

  // Clock 6: DN = 9 SPP - SP^2 + VAR_EPSILON, and 1 where that is 0
  assign denominator_full = (32'(sum_square) << 3) + 32'(sum_square) + 32'(var_epsilon)
                          - 32'(op_product[OP_SUM_SQUARE][30:0]);
  assign denominator_next = (denominator_full == '0) ? 32'd1 : denominator_full;

  // Clock 7: leading one and mantissa
  // Each step shifts the leading one further up and gives one exponent bit,
  // so M is bits [31:16] of the fully shifted value.
  assign normal[0] = denominator;

  for (genvar s = 0; s < 5; s++) begin : g_normalize
    localparam int STEP = 16 >> s;
    assign exponent_next[4 - s] = |normal[s][31 -: STEP];
    assign normal[s + 1] = exponent_next[4 - s] ? normal[s] : normal[s] << STEP;
  end

  // Clocks 7, 8 and 10: sums of C x P
  // Green and blue come after the slot boundary, so their clamps take the
  // descriptor one step down the pipeline.
  for (genvar c = 0; c < 3; c++) begin : g_cross_sum
    localparam int SIDE = (c == 0) ? 0 : 1;
    localparam int LOAD = (c == 0) ? 0 : ((c == 1) ? 1 : 3);

    logic [25:0] older;
    logic [25:0] newer;
    logic [27:0] window;

    assign column_cross_new[c] = 26'(op_product[cross_op(c, 0)][23:0])
                               + 26'(op_product[cross_op(c, 1)][23:0])
                               + 26'(op_product[cross_op(c, 2)][23:0]);
    assign sum_cross_next[c] = window_sum(older, newer, column_cross_new[c],
                                          solve_first[SIDE], solve_last[SIDE]);

    always_ff @(posedge phase_clk[LOAD]) begin
      older <= newer;
      newer <= column_cross_new[c];
      window <= sum_cross_next[c];
    end

    assign sum_cross[c] = window;
  end

  // Clock 8: seed
  dmsc_solver_seed u_seed (
    .index (mantissa[14:9]),
    .seed  (seed_next)
  );

  // Clock 11: ERR >> 10
  assign seed_residual = 34'sd2147483648 - 34'(op_product[OP_SEED_CHECK][31:0]);

  // Clocks 11, 12 and 14: CV = 9 SCP - SC x SP and CN = sat(CV x 2^13 >> e),
  // red, green and blue in turn on one path
  always_comb begin
    case (phase)
      3'd3: begin
        cross_pick = sum_cross[0];
        sum_product_pick = op_product[OP_SUM_PRODUCT[0]][30:0];
      end
      3'd4: begin
        cross_pick = sum_cross[1];
        sum_product_pick = op_product[OP_SUM_PRODUCT[1]][30:0];
      end
      default: begin
        cross_pick = sum_cross[2];
        sum_product_pick = op_product[OP_SUM_PRODUCT[2]][30:0];
      end
    endcase
  end

  assign covariance = (32'(cross_pick) << 3) + 32'(cross_pick) - 32'(sum_product_pick);
  assign shift_result = $signed({covariance, 13'd0}) >>> exponent;

  always_comb begin
    if (shift_result[44:15] == {30{shift_result[44]}}) begin
      scaled_next = shift_result[15:0];
    end else if (shift_result[44]) begin
      scaled_next = -16'sd32768;
    end else begin
      scaled_next = 16'sd32767;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_scaled
    localparam int LOAD = (c == 0) ? 4 : ((c == 1) ? 5 : 7);

    logic signed [15:0] value;

    always_ff @(posedge phase_clk[LOAD]) begin
      value <= scaled_next;
    end

    assign scaled_covariance[c] = value;
  end

  // Clock 14: S1 = min(S0 + (S0 x (ERR >> 10) >> 21), 65535)
  assign newton_step = 17'(op_product[OP_NEWTON] >>> 21);
  assign reciprocal_sum = 17'(seed) + newton_step;

  // Clock 17: SL = sat((CN x S1 + 2^19) >> 20, -1024, 1023)
  for (genvar c = 0; c < 3; c++) begin : g_slope
    assign slope_round[c] = op_product[OP_SLOPE + c] + 34'sd524288;
    assign slope_wide[c] = 14'(slope_round[c] >>> 20);

    always_comb begin
      if (slope_wide[c] > 14'sd1023) begin
        slope_next[c] = 11'sd1023;
      end else if (slope_wide[c] < -14'sd1024) begin
        slope_next[c] = -11'sd1024;
      end else begin
        slope_next[c] = 11'(slope_wide[c]);
      end
    end
  end

  // Clocks 20 to 22: (512 SC - SL x SP + 18,432) >> 12, moved up by 4,608,
  // red, green and blue in turn
  always_comb begin
    case (phase)
      3'd4: begin
        colour_pick = sum_colour_copy[0][1];
        offset_product_pick = op_product[OP_OFFSET[0]][28:0];
      end
      3'd5: begin
        colour_pick = sum_colour_copy[1][1];
        offset_product_pick = op_product[OP_OFFSET[1]][28:0];
      end
      default: begin
        colour_pick = sum_colour_copy[2][1];
        offset_product_pick = op_product[OP_OFFSET[2]][28:0];
      end
    endcase
  end

  assign offset_numerator = (29'(colour_pick) << 9) + OFFSET_BIAS - 29'(offset_product_pick);
  assign quotient_next = 16'(offset_numerator >>> 12);
  assign quotient_load = running && (phase == 3'd4 || phase == 3'd5 || phase == 3'd6);

  dmsc_clock_gate u_gate_quotient (
    .clk         (clk),
    .enable      (quotient_load),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    quotient <= quotient_next;
  end

  // Clocks 21 to 23: OF = sat of that over 9, by multiplying with
  // 7,282 / 2^16, which is exact for 0 to 9,215
  assign ninth = (26'(quotient[13:0]) << 13)
               - (26'(quotient[13:0]) << 10)
               + (26'(quotient[13:0]) << 7)
               - (26'(quotient[13:0]) << 4)
               + (26'(quotient[13:0]) << 1);

  always_comb begin
    if (quotient < 16'sd0) begin
      offset_next = -10'sd512;
    end else if (quotient >= 16'sd9216) begin
      offset_next = 10'sd511;
    end else begin
      offset_next = {~ninth[25], ninth[24:16]};
    end
  end

  // Pipeline registers by phase
  always_ff @(posedge phase_clk[0]) begin
    exponent <= exponent_next;
    mantissa <= normal[5][31:16];
  end

  always_ff @(posedge phase_clk[1]) begin
    seed <= seed_next;
  end

  always_ff @(posedge phase_clk[2]) begin
    for (int c = 0; c < 3; c++) begin
      slope[c] <= slope_next[c];
    end
  end

  always_ff @(posedge phase_clk[4]) begin
    column_pan[0] <= column_pan[1];
    column_pan[1] <= column_pan_new;
    sum_pan <= sum_pan_next;
    sum_pan_copy[0] <= sum_pan;
    sum_pan_copy[1] <= sum_pan_copy[0];
    seed_error <= 16'(seed_residual >>> 10);
    for (int c = 0; c < 3; c++) begin
      column_colour[c][0] <= column_colour[c][1];
      column_colour[c][1] <= column_colour_new[c];
      sum_colour[c] <= sum_colour_next[c];
      sum_colour_copy[c][0] <= sum_colour[c];
      sum_colour_copy[c][1] <= sum_colour_copy[c][0];
    end
  end

  always_ff @(posedge phase_clk[6]) begin
    column_square[0] <= column_square[1];
    column_square[1] <= column_square_new;
    sum_square <= sum_square_next;
    offset_red <= offset_next;
  end

  always_ff @(posedge phase_clk[7]) begin
    denominator <= denominator_next;
    reciprocal <= reciprocal_sum[16] ? 16'hFFFF : reciprocal_sum[15:0];
    offset_green <= offset_next;
  end

  // Coefficient write
  // The word is ready at clock 24 but written at clock 26, two clocks after a
  // column read, which can go to the same macro. The word, address and macro
  // stay until the next write, as the tile memory's holding flag expects.
  assign write_load = running && phase == 3'd7 && solve_valid[2];

  dmsc_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    solver_write_data <= {1'b0, offset_next, offset_green, offset_red,
                          slope[2], slope[1], slope[0]};
    solver_write_address <= solve_tile[2];
    solver_write_macro <= next_macro(solve_mid[2]);
  end

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      write_delay <= '0;
      solver_write <= 1'b0;
    end else begin
      write_delay <= {write_delay[0], write_load};
      solver_write <= write_delay[1];
    end
  end

  // Checks
  // A row starts only after the previous row's last column read, and a row's
  // line start comes only after the previous row has started.
  /* verilator lint_off SYNCASYNCNET */
  row_after_row: assert property (@(posedge clk) disable iff (!rst_n_int) !(row_begin && fetch_continue));
  row_line_after_start: assert property (@(posedge clk) disable iff (!rst_n_int) !(row_line && row_pending));
  /* verilator lint_on SYNCASYNCNET */

endmodule
