// 512x64 single-port SRAM from two sky130 1RW+1R macros side by side

module dmsc_sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // Write masks are byte-uniform, so bit 0 of each byte stands for its byte.
  input  logic [63:0] write_mask,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] read_data
);

  logic       select_n;
  logic       write_n;
  logic [7:0] byte_mask;
  logic [31:0] low_data;
  logic [31:0] high_data;
  logic        read_pending;

  assign select_n = ~(request & ~scan_en);
  assign write_n = ~write;

  for (genvar k = 0; k < 8; k++) begin : g_mask
    assign byte_mask[k] = write_mask[8 * k];
  end

  // Port 1 is not used
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_low (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (byte_mask[3:0]),
    .addr0  (address),
    .din0   (write_data[31:0]),
    .dout0  (low_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  ()
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_high (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (byte_mask[7:4]),
    .addr0  (address),
    .din0   (write_data[63:32]),
    .dout0  (high_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Read data capture
  // These macros drive read data after the falling edge and do not hold it
  // past the next rising edge, so the register loads only on the edge after a
  // read. That keeps the IHP wrapper's timing: valid one edge after the access.
  always_ff @(posedge clk) begin
    read_pending <= request & ~write & ~scan_en;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= {high_data, low_data};
    end
  end

endmodule
