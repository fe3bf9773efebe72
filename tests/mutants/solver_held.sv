// Two copies of the solver on the same inputs, under the line hold that the sequencer keeps

module mutant_solver_held (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             line_start,
  input  logic [13:0]      line_index,
  input  logic [13:0]      frame_lines,
  input  logic [15:0]      var_epsilon,
  input  logic [2:0]       solver_read_valid,
  input  logic [2:0][63:0] solver_read_data
);

  logic scan_en;
  logic rst_n_int;
  logic started;
  logic holding;
  logic steady;
  logic gold_cut;
  logic mutant_cut;

  assign scan_en = 1'b0;

  mutant_reset_start u_start (
    .clk       (clk),
    .rst_n     (rst_n),
    .started   (started),
    .rst_n_int (rst_n_int)
  );

  mutant_line_hold u_hold (.*);

  gold_module u_gold (.*, .cut (gold_cut));
  mutant_module u_mutant (.*, .cut (mutant_cut));

  // What the sequencer guarantees, proved on its own
  always_comb begin
    if (holding) begin
      line_held: assume (steady);
    end
    if (started) begin
      cut_equal: assert (gold_cut == mutant_cut);
    end
  end

endmodule
