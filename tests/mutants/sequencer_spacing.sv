// The sequencer's line starts come at least three clocks apart

module mutant_sequencer_spacing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast
);

  logic        rst_n_int;
  logic        started;
  logic [13:0] frame_lines;
  logic [15:0] var_epsilon;
  logic        line_start;
  logic [13:0] line_index;
  logic        pix_valid;
  logic [23:0] pix_data;
  logic [9:0]  pix_beat;
  logic [13:0] pix_line;
  logic [2:0]  err;
  logic [1:0]  recent = 2'b00;

  mutant_reset_start u_start (
    .clk       (clk),
    .rst_n     (rst_n),
    .started   (started),
    .rst_n_int (rst_n_int)
  );

  dmsc_seq u_seq (.*);

  always_ff @(posedge clk) begin
    recent <= {recent[0], line_start};
  end

  always_comb begin
    line_starts_apart: assert (!(line_start && recent != 2'b00));
  end

endmodule
