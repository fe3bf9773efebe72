// 1024x64 single-port SRAM from four sky130 1RW+1R macros, two banks of two

module dmsc_sram_1024x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // Write masks are byte-uniform, so bit 0 of each byte stands for its byte.
  input  logic [63:0] write_mask,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] read_data
);

  logic        enable;
  logic        write_n;
  logic [1:0]  select_n;
  logic [7:0]  byte_mask;
  logic [63:0] bank_data [2];
  logic        read_pending;
  logic        read_bank;

  assign enable = request & ~scan_en;
  assign write_n = ~write;
  assign select_n[0] = ~(enable & ~address[9]);
  assign select_n[1] = ~(enable & address[9]);

  for (genvar k = 0; k < 8; k++) begin : g_mask
    assign byte_mask[k] = write_mask[8 * k];
  end

  // Port 1 is not used
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar b = 0; b < 2; b++) begin : g_bank
    sky130_sram_2kbyte_1rw1r_32x512_8 u_low (
      .clk0   (clk),
      .csb0   (select_n[b]),
      .web0   (write_n),
      .wmask0 (byte_mask[3:0]),
      .addr0  (address[8:0]),
      .din0   (write_data[31:0]),
      .dout0  (bank_data[b][31:0]),
      .clk1   (1'b0),
      .csb1   (1'b1),
      .addr1  ('0),
      .dout1  ()
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_high (
      .clk0   (clk),
      .csb0   (select_n[b]),
      .web0   (write_n),
      .wmask0 (byte_mask[7:4]),
      .addr0  (address[8:0]),
      .din0   (write_data[63:32]),
      .dout0  (bank_data[b][63:32]),
      .clk1   (1'b0),
      .csb1   (1'b1),
      .addr1  ('0),
      .dout1  ()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // Read data capture
  // These macros drive read data after the falling edge and do not hold it
  // past the next rising edge, so the register loads only on the edge after a
  // read, which keeps the IHP wrapper's timing. The bank select fits ahead of
  // it in the half cycle that the early read data leaves.
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
    read_bank <= address[9];
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= bank_data[read_bank];
    end
  end

endmodule
