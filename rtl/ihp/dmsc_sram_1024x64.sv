// 1024x64 single-port SRAM, IHP macro

module dmsc_sram_1024x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (request & ~scan_en),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // The macro holds its output until the next read, so this register needs no
  // enable and nothing sits between it and the macro pins, where the read
  // access leaves little of the cycle.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
