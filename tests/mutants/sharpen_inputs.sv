// Two copies of the sharpener on the same free inputs, compared at the cut signal while
// the guard is high

module mutant_sharpen_inputs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_start,
  input  logic [13:0] line_index,
  input  logic [13:0] frame_lines,
  input  logic        delayed_valid,
  input  logic [23:0] delayed_data,
  input  logic [63:0] sh_data_a,
  input  logic [63:0] sh_data_b
);

  logic rst_n_int;
  logic started;
  logic gold_cut;
  logic mutant_cut;
  logic gold_guard;
  logic mutant_guard;

  mutant_reset_start u_start (
    .clk       (clk),
    .rst_n     (rst_n),
    .started   (started),
    .rst_n_int (rst_n_int)
  );

  gold_module u_gold (.*, .cut (gold_cut), .guard (gold_guard));
  mutant_module u_mutant (.*, .cut (mutant_cut), .guard (mutant_guard));

  always_comb begin
    if (started) begin
      guard_equal: assert (gold_guard == mutant_guard);
      if (gold_guard) begin
        cut_equal: assert (gold_cut == mutant_cut);
      end
    end
  end

endmodule
