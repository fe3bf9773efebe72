// Blend of one coefficient field between its two tile rows, 8 a + (2 phase + 1) (b - a)

module dmsc_sharpen_vertical (
  input  logic [10:0] field_a,
  input  logic [10:0] field_b,
  input  logic        same,
  input  logic [1:0]  phase,
  output logic [13:0] vertical
);

  logic signed [10:0] coef_a;
  logic signed [10:0] coef_b;
  logic signed [11:0] rise;
  logic signed [13:0] rise_weighted;

  // Where both rows are the same row the b word is not read, so it is ignored.
  assign coef_a = field_a;
  assign coef_b = field_b;
  assign rise = same ? '0 : 12'(coef_b) - 12'(coef_a);
  assign rise_weighted = 14'(rise)
                       + (phase[0] ? 14'(rise) <<< 1 : '0)
                       + (phase[1] ? 14'(rise) <<< 2 : '0);
  assign vertical = (14'(coef_a) <<< 3) + rise_weighted;

endmodule
