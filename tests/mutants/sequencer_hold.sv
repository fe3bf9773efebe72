// The sequencer's line index and frame lines hold, with no line start, for 20 clocks after
// each line start

module mutant_sequencer_hold (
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
  logic        holding;
  logic        steady;

  mutant_reset_start u_start (
    .clk       (clk),
    .rst_n     (rst_n),
    .started   (started),
    .rst_n_int (rst_n_int)
  );

  dmsc_seq u_seq (.*);

  mutant_line_hold u_hold (.*);

  always_comb begin
    if (holding) begin
      line_held: assert (steady);
    end
  end

endmodule
