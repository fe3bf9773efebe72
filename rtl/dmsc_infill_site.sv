// Directional pan estimate at one colour site per clock
//
// Window row i holds the frame row that is i modulo 4 (row 4 is the newest
// row), and the six columns run from tile column -1 to 4. Every direction that
// crosses a colour site is turned so that the colour sample lies on its
// positive side, which leaves one gradient and one estimate form for those
// directions. Gradients and estimate numerators are formed in the first stage,
// the smoothest direction is picked in the second and the estimate is divided
// in the third, so the result follows the window by three clocks.

module dmsc_infill_site (
  input  logic                  clk,
  input  logic                  rst_n_int,
  input  logic                  scan_en,
  input  logic                  valid,
  input  logic                  lower,
  input  logic                  right,
  input  logic [4:0][5:0][11:0] window,
  output logic [11:0]           pan
);

  // Stage controls
  logic valid_gradient;
  logic valid_choice;

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      valid_gradient <= 1'b0;
      valid_choice <= 1'b0;
    end else begin
      valid_gradient <= valid;
      valid_choice <= valid_gradient;
    end
  end

  // Sample selection
  // Horizontal and vertical always cross a colour site. The third direction
  // crossing one is the diagonal at R and B and the anti-diagonal at G1 and
  // G2, and the remaining direction is all pan. An upper site (R, G1) has
  // rows 3, 0, 1, 2 and 4 above to below, a lower site (G2, B) rows 0 to 4.
  logic [11:0] horizontal_near;
  logic [11:0] horizontal_far;
  logic [11:0] horizontal_other;
  logic [11:0] vertical_near;
  logic [11:0] vertical_far;
  logic [11:0] vertical_other;
  logic [11:0] slant_near;
  logic [11:0] slant_far;
  logic [11:0] slant_other;
  logic [11:0] clear_minus2;
  logic [11:0] clear_minus1;
  logic [11:0] clear_plus1;
  logic [11:0] clear_plus2;

  always_comb begin
    case ({lower, right})
      2'b00: begin
        horizontal_near = window[1][1];
        horizontal_far = window[1][0];
        horizontal_other = window[1][4];
        vertical_near = window[0][2];
        vertical_far = window[3][2];
        vertical_other = window[4][2];
        slant_near = window[0][1];
        slant_far = window[3][0];
        slant_other = window[4][4];
        clear_minus2 = window[3][4];
        clear_minus1 = window[0][3];
        clear_plus1 = window[2][1];
        clear_plus2 = window[4][0];
      end
      2'b01: begin
        horizontal_near = window[1][4];
        horizontal_far = window[1][5];
        horizontal_other = window[1][1];
        vertical_near = window[0][3];
        vertical_far = window[3][3];
        vertical_other = window[4][3];
        slant_near = window[0][4];
        slant_far = window[3][5];
        slant_other = window[4][1];
        clear_minus2 = window[3][1];
        clear_minus1 = window[0][2];
        clear_plus1 = window[2][4];
        clear_plus2 = window[4][5];
      end
      2'b10: begin
        horizontal_near = window[2][1];
        horizontal_far = window[2][0];
        horizontal_other = window[2][4];
        vertical_near = window[3][2];
        vertical_far = window[4][2];
        vertical_other = window[0][2];
        slant_near = window[3][1];
        slant_far = window[4][0];
        slant_other = window[0][4];
        clear_minus2 = window[0][0];
        clear_minus1 = window[1][1];
        clear_plus1 = window[3][3];
        clear_plus2 = window[4][4];
      end
      default: begin
        horizontal_near = window[2][4];
        horizontal_far = window[2][5];
        horizontal_other = window[2][1];
        vertical_near = window[3][3];
        vertical_far = window[4][3];
        vertical_other = window[0][3];
        slant_near = window[3][4];
        slant_far = window[4][5];
        slant_other = window[0][1];
        clear_minus2 = window[0][5];
        clear_minus1 = window[1][4];
        clear_plus1 = window[3][2];
        clear_plus2 = window[4][1];
      end
    endcase
  end

  // Gradients and estimate numerators
  // A negative difference is complemented and its sign added in the gradient
  // sum, which saves an incrementer on each of the nine differences.
  function automatic logic [12:0] distance(input logic [11:0] first, input logic [11:0] second);
    logic [12:0] difference;
    difference = {1'b0, first} - {1'b0, second};
    distance = {difference[12], difference[11:0] ^ {12{difference[12]}}};
  endfunction

  logic [12:0] horizontal_inner;
  logic [12:0] horizontal_outer;
  logic [12:0] vertical_inner;
  logic [12:0] vertical_outer;
  logic [12:0] slant_inner;
  logic [12:0] slant_outer;
  logic [12:0] clear_before;
  logic [12:0] clear_middle;
  logic [12:0] clear_after;

  assign horizontal_inner = distance(horizontal_near, horizontal_far);
  assign horizontal_outer = distance(horizontal_other, horizontal_near);
  assign vertical_inner = distance(vertical_near, vertical_far);
  assign vertical_outer = distance(vertical_other, vertical_near);
  assign slant_inner = distance(slant_near, slant_far);
  assign slant_outer = distance(slant_other, slant_near);
  assign clear_before = distance(clear_minus1, clear_minus2);
  assign clear_middle = distance(clear_plus1, clear_minus1);
  assign clear_after = distance(clear_plus2, clear_plus1);

  logic [13:0] horizontal_gradient;
  logic [13:0] vertical_gradient;
  logic [13:0] slant_gradient;
  logic [13:0] clear_gradient;
  logic [13:0] horizontal_sum;
  logic [13:0] vertical_sum;
  logic [13:0] slant_sum;
  logic [13:0] clear_sum;

  assign horizontal_gradient = 14'(horizontal_inner[11:0]) + 14'(horizontal_outer[11:0]) + 14'(horizontal_inner[12]) + 14'(horizontal_outer[12]);
  assign vertical_gradient = 14'(vertical_inner[11:0]) + 14'(vertical_outer[11:0]) + 14'(vertical_inner[12]) + 14'(vertical_outer[12]);
  assign slant_gradient = 14'(slant_inner[11:0]) + 14'(slant_outer[11:0]) + 14'(slant_inner[12]) + 14'(slant_outer[12]);
  assign clear_gradient = 14'(clear_before[11:0]) + 14'(clear_middle[11:0]) + 14'(clear_after[11:0]) + 14'(clear_before[12]) + 14'(clear_middle[12]) + 14'(clear_after[12]);

  assign horizontal_sum = {1'b0, horizontal_near, 1'b0} + 14'(horizontal_other) + 14'd1;
  assign vertical_sum = {1'b0, vertical_near, 1'b0} + 14'(vertical_other) + 14'd1;
  assign slant_sum = {1'b0, slant_near, 1'b0} + 14'(slant_other) + 14'd1;
  assign clear_sum = 14'(clear_minus1) + 14'(clear_plus1) + 14'd1;

  // Stage 1 registers
  logic        gradient_clock;
  logic [13:0] gradient_h;
  logic [13:0] gradient_v;
  logic [13:0] gradient_slant;
  logic [13:0] gradient_clear;
  logic [13:0] sum_h;
  logic [13:0] sum_v;
  logic [13:0] sum_slant;
  logic [13:0] sum_clear;
  logic        diagonal;

  dmsc_clock_gate u_gradient_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (gradient_clock)
  );

  always_ff @(posedge gradient_clock) begin
    gradient_h <= horizontal_gradient;
    gradient_v <= vertical_gradient;
    gradient_slant <= slant_gradient;
    gradient_clear <= clear_gradient;
    sum_h <= horizontal_sum;
    sum_v <= vertical_sum;
    sum_slant <= slant_sum;
    sum_clear <= clear_sum;
    diagonal <= lower == right;
  end

  // Smallest gradient, earlier direction on a tie
  // The tie order is H, V, D, A. The all-pan direction is A at R and B
  // (diagonal sites), so it must be strictly smaller there, and D at G1 and
  // G2, where it wins a tie against the anti-diagonal.
  logic        pick_v;
  logic        pick_clear;
  logic        pick_second;
  logic [13:0] gradient_first;
  logic [13:0] gradient_second;
  logic [13:0] sum_first;
  logic [13:0] sum_second;

  assign pick_v = gradient_v < gradient_h;
  assign gradient_first = pick_v ? gradient_v : gradient_h;
  assign sum_first = pick_v ? sum_v : sum_h;

  assign pick_clear = diagonal ? gradient_clear < gradient_slant : gradient_clear <= gradient_slant;
  assign gradient_second = pick_clear ? gradient_clear : gradient_slant;
  assign sum_second = pick_clear ? sum_clear : sum_slant;

  assign pick_second = gradient_second < gradient_first;

  // Stage 2 registers
  logic        choice_clock;
  logic [13:0] chosen_sum;
  logic        chosen_halve;

  dmsc_clock_gate u_choice_gate (
    .clk         (clk),
    .enable      (valid_gradient),
    .test_enable (scan_en),
    .gated_clk   (choice_clock)
  );

  always_ff @(posedge choice_clock) begin
    chosen_sum <= pick_second ? sum_second : sum_first;
    chosen_halve <= pick_second & pick_clear;
  end

  // Estimate
  // We divide by 3 two bits at a time from the top. Because 4 is 1 modulo 3,
  // each step only adds the next base-4 digit to a remainder of 0 to 2. The
  // numerator is below 12,288, so its top digit is itself the first remainder.
  logic [11:0] third;
  logic [1:0]  remainder;
  logic [3:0]  partial;
  logic [11:0] estimate;

  always_comb begin
    remainder = chosen_sum[13:12];
    for (int step = 5; step >= 0; step--) begin
      partial = {remainder, chosen_sum[2 * step +: 2]};
      third[2 * step +: 2] = 2'(partial / 4'd3);
      remainder = 2'(partial % 4'd3);
    end
  end

  assign estimate = chosen_halve ? chosen_sum[12:1] : third;

  // Stage 3 register
  logic result_clock;

  dmsc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid_choice),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    pan <= estimate;
  end

endmodule
