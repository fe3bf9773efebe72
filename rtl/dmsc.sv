// DMSC block top level

module dmsc #(
`ifdef DMSC_SOLVER_LANES
  parameter int SOLVER_LANES = `DMSC_SOLVER_LANES
`else
  parameter int SOLVER_LANES = 5
`endif
) (
  input  logic        clk_pix,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        m_axis_tvalid,
  output logic [95:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  output logic [2:0]  stat_err,

  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched in the layout flow.
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Clock and reset
  logic clk;
  logic rst_n_int;

  dmsc_clock_mux u_clock_mux (
    .clk_pix   (clk_pix),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk       (clk)
  );

  dmsc_reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_int (rst_n_int)
  );

  // Decoder and sequencer
  logic [13:0] frame_lines;
  logic [15:0] var_epsilon;
  logic        line_start;
  logic [13:0] line_index;
  logic        pix_valid;
  logic [23:0] pix_data;
  logic [2:0]  seq_err;

  dmsc_seq u_seq (
    .clk           (clk),
    .rst_n_int     (rst_n_int),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .frame_lines   (frame_lines),
    .var_epsilon   (var_epsilon),
    .line_start    (line_start),
    .line_index    (line_index),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    /* verilator lint_off PINCONNECTEMPTY */
    // The units count beats and lines from the line starts themselves.
    .pix_beat      (),
    .pix_line      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .err           (seq_err)
  );

  // Infill and statistics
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

  logic        st_write;
  logic [1:0]  st_macro;
  logic [8:0]  st_address;
  logic [63:0] st_data;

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

  // Tile memory and solver
  logic        sh_read;
  logic [8:0]  sh_address;
  logic [1:0]  sh_macro_a;
  logic [1:0]  sh_macro_b;
  logic        sh_same;
  logic [63:0] sh_data_a;
  logic [63:0] sh_data_b;

  logic [2:0]       solver_read_enable;
  logic [8:0]       solver_read_address;
  logic [2:0]       solver_read_valid;
  logic [2:0][63:0] solver_read_data;
  logic             solver_write;
  logic [1:0]       solver_write_macro;
  logic [8:0]       solver_write_address;
  logic [63:0]      solver_write_data;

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

  // Pan delay and sharpening
  logic        delayed_valid;
  logic [23:0] delayed_data;

  dmsc_pan_delay u_pan_delay (
    .clk           (clk),
    .rst_n_int     (rst_n_int),
    .scan_en       (scan_en),
    .line_start    (line_start),
    .line_index    (line_index),
    .pan_valid     (pan_valid),
    .pan_first     (pan_first),
    .pan_row       (pan_row),
    .pan_data      (pan_data),
    .delayed_valid (delayed_valid),
    .delayed_data  (delayed_data)
  );

  logic        sh_out_valid;
  logic        sh_out_first;
  logic        sh_out_last;
  logic [95:0] sh_out_data;

  dmsc_sharpen u_sharpen (
    .clk           (clk),
    .rst_n_int     (rst_n_int),
    .line_start    (line_start),
    .line_index    (line_index),
    .frame_lines   (frame_lines),
    .delayed_valid (delayed_valid),
    .delayed_data  (delayed_data),
    .sh_read       (sh_read),
    .sh_address    (sh_address),
    .sh_macro_a    (sh_macro_a),
    .sh_macro_b    (sh_macro_b),
    .sh_same       (sh_same),
    .sh_data_a     (sh_data_a),
    .sh_data_b     (sh_data_b),
    .sh_out_valid  (sh_out_valid),
    .sh_out_first  (sh_out_first),
    .sh_out_last   (sh_out_last),
    .sh_out_data   (sh_out_data)
  );

  // Output registers
  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      stat_err <= '0;
    end else begin
      m_axis_tvalid <= sh_out_valid;
      m_axis_tuser <= sh_out_valid & sh_out_first;
      m_axis_tlast <= sh_out_valid & sh_out_last;
      stat_err <= seq_err;
    end
  end

  // The data register has no reset. It loads 0 at the first edge in reset
  // because the sharpener's valid is cleared at once.
  always_ff @(posedge clk) begin
    m_axis_tdata <= sh_out_valid ? sh_out_data : 96'd0;
  end

  assign scan_out = '0;

endmodule
