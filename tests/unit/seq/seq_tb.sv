// Sequencer unit test top: reset synchronizer and sequencer

module seq_tb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic [13:0] frame_lines,
  output logic [15:0] var_epsilon,
  output logic        line_start,
  output logic [13:0] line_index,
  output logic        pix_valid,
  output logic [23:0] pix_data,
  output logic [9:0]  pix_beat,
  output logic [13:0] pix_line,
  output logic [2:0]  err
);

  logic rst_n_int;

  dmsc_reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .rst_n_int (rst_n_int)
  );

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
    .pix_beat      (pix_beat),
    .pix_line      (pix_line),
    .err           (err)
  );

endmodule
