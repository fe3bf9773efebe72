// Two copies of the solver on the same free inputs, compared at the cut signal

module mutant_solver_inputs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             line_start,
  input  logic [13:0]      line_index,
  input  logic [13:0]      frame_lines,
  input  logic [15:0]      var_epsilon,
  input  logic [2:0]       solver_read_valid,
  input  logic [2:0][63:0] solver_read_data
);

  logic       scan_en;
  logic       rst_n_int;
  logic       started;
  logic       gold_cut;
  logic       mutant_cut;

  assign scan_en = 1'b0;

  mutant_reset_start u_start (
    .clk       (clk),
    .rst_n     (rst_n),
    .started   (started),
    .rst_n_int (rst_n_int)
  );

  gold_module u_gold (.*, .cut (gold_cut));
  mutant_module u_mutant (.*, .cut (mutant_cut));

  always_comb begin
    if (started) begin
      cut_equal: assert (gold_cut == mutant_cut);
    end
  end

endmodule
