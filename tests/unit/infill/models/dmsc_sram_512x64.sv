// Behavioural 512x64 single-port SRAM with the wrapper's registered read data

module dmsc_sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic [63:0] memory [512];
  logic [63:0] macro_data;

  always_ff @(posedge clk) begin
    if (request && !scan_en) begin
      if (write) begin
        memory[address] <= (memory[address] & ~write_mask) | (write_data & write_mask);
      end else begin
        macro_data <= memory[address];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
