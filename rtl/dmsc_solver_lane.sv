// Solver multiplier lane: 17 x 17 signed in two stages
//
// The first stage forms the products of operand a with the low nine bits and
// with the high eight bits of operand b, and the second adds them. Each stage
// register is clocked only in the cycles that the lane schedule uses.

module dmsc_solver_lane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               issue,
  input  logic               finish,
  input  logic signed [16:0] operand_a,
  input  logic signed [16:0] operand_b,
  output logic signed [33:0] product
);

  logic               stage1_clk;
  logic               stage2_clk;
  logic signed [9:0]  low_bits;
  logic signed [7:0]  high_bits;
  logic signed [25:0] low_product;
  logic signed [24:0] high_product;
  logic signed [25:0] low_part;
  logic signed [24:0] high_part;

  dmsc_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  dmsc_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  // Partial products
  assign low_bits = {1'b0, operand_b[8:0]};
  assign high_bits = operand_b[16:9];
  // |a| <= 2^16 and b[8:0] < 2^9, so the low product fits 26 signed bits.
  assign low_product = operand_a * low_bits;
  assign high_product = operand_a * high_bits;

  always_ff @(posedge stage1_clk) begin
    low_part <= low_product;
    high_part <= high_product;
  end

  // Sum
  always_ff @(posedge stage2_clk) begin
    product <= (34'(high_part) <<< 9) + 34'(low_part);
  end

endmodule
