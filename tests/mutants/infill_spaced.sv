// Two copies of the infill on the same inputs, with line starts at least three clocks apart

module mutant_infill_spaced (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] frame_lines,
  input  logic        line_start,
  input  logic [13:0] line_index,
  input  logic        pix_valid,
  input  logic [23:0] pix_data
);

  logic       scan_en;
  logic       rst_n_int;
  logic       started;
  logic       gold_cut;
  logic       mutant_cut;
  logic [1:0] recent = 2'b00;

  assign scan_en = 1'b0;

  mutant_reset_start u_start (
    .clk       (clk),
    .rst_n     (rst_n),
    .started   (started),
    .rst_n_int (rst_n_int)
  );

  gold_module u_gold (.*, .cut (gold_cut));
  mutant_module u_mutant (.*, .cut (mutant_cut));

  // What the sequencer guarantees, proved on its own
  always_ff @(posedge clk) begin
    recent <= {recent[0], line_start};
  end

  always_comb begin
    line_starts_apart: assume (!(line_start && recent != 2'b00));
    if (started) begin
      cut_equal: assert (gold_cut == mutant_cut);
    end
  end

endmodule
