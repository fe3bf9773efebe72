// One colour of one pixel: slope x pan plus offset, rounded and clamped
//
// The offset blend arrives a clock after the slope blend, beside the product.

module dmsc_sharpen_colour (
  input  logic        clk,
  input  logic [16:0] slope,
  input  logic [15:0] offset,
  input  logic [11:0] pan,
  output logic [11:0] colour
);

  logic signed [16:0] slope_value;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [28:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] product_high;
  logic signed [15:0] offset_value;
  logic signed [17:0] sum;
  logic signed [14:0] level;

  // Product
  // Bits below 2^12 carry nothing into the sum, because the offset and the
  // rounding constant start at bit 12, so only the upper bits are kept.
  assign slope_value = slope;
  assign product = slope_value * $signed({1'b0, pan});

  always_ff @(posedge clk) begin
    product_high <= product[28:12];
  end

  // Offset, rounding and clamp
  assign offset_value = offset;
  assign sum = 18'(product_high) + 18'(offset_value) + 18'sd4;
  assign level = 15'(sum >>> 3);

  always_ff @(posedge clk) begin
    if (level < 0) begin
      colour <= '0;
    end else if (level > 15'sd4095) begin
      colour <= 12'd4095;
    end else begin
      colour <= level[11:0];
    end
  end

endmodule
