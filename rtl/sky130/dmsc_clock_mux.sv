// Root clock select, sky130 cell

module dmsc_clock_mux (
  input  logic clk_pix,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk
);

  sky130_fd_sc_hd__mux2_1 u_cell (
    .A0 (clk_pix),
    .A1 (clk_scan),
    .S  (scan_mode),
    .X  (clk)
  );

endmodule
