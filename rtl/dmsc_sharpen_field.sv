// One coefficient field of the sharpener, blended between tile columns
//
// Each new tile column's vertical blend is kept as the right column and its
// step from the left one. A beat of two pixels then takes the horizontal blend
// 8 x left + weight x step for each pixel, written here from the right column.

module dmsc_sharpen_field #(
  parameter int WIDTH = 11
) (
  input  logic             clk,
  input  logic [WIDTH+2:0] vertical_next,
  input  logic             vertical_load,
  input  logic             column_load,
  input  logic             column_shift,
  input  logic             column_final,
  input  logic             beat_odd,
  output logic [WIDTH+5:0] blend_0,
  output logic [WIDTH+5:0] blend_1
);

  logic signed [WIDTH+2:0] vertical;
  logic signed [WIDTH+2:0] column;
  logic signed [WIDTH+3:0] step;
  logic signed [WIDTH+5:0] column_scaled;
  logic signed [WIDTH+5:0] step_wide;
  logic signed [WIDTH+5:0] right_blend;
  logic signed [WIDTH+5:0] left_blend;

  always_ff @(posedge clk) begin
    if (vertical_load) begin
      vertical <= vertical_next;
    end
  end

  // Column pair
  // A row's first column loads both sides, and its last beat reuses the right
  // column on both sides, so the step is zero at the stripe edges.
  always_ff @(posedge clk) begin
    if (column_load) begin
      column <= vertical;
      step <= '0;
    end else if (column_shift) begin
      column <= vertical;
      step <= (WIDTH + 4)'(vertical) - (WIDTH + 4)'(column);
    end else if (column_final) begin
      step <= '0;
    end
  end

  // Horizontal blend
  // Pixel weights on the right column are 1 and 3 on odd beats, 5 and 7 on
  // even beats, so from the right column they are -7, -5 and -3, -1 steps.
  assign column_scaled = (WIDTH + 6)'(column) <<< 3;
  assign step_wide = (WIDTH + 6)'(step);
  assign right_blend = column_scaled - step_wide - (beat_odd ? step_wide <<< 2 : '0);
  assign left_blend = right_blend - (step_wide <<< 1);

  always_ff @(posedge clk) begin
    blend_0 <= left_blend;
    blend_1 <= right_blend;
  end

endmodule
