// Root clock select, IHP cell

module dmsc_clock_mux (
  input  logic clk_pix,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk
);

  sg13g2_mux2_2 u_cell (
    .A0 (clk_pix),
    .A1 (clk_scan),
    .S  (scan_mode),
    .X  (clk)
  );

endmodule
