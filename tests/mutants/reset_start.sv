// Reset of the proof: rst_n is forced low for the first two clocks and is free after them

module mutant_reset_start (
  input  logic clk,
  input  logic rst_n,
  output logic started,
  output logic rst_n_int
);

  logic [1:0] count = 2'd0;

  always_ff @(posedge clk) begin
    if (count != 2'd2) begin
      count <= count + 2'd1;
    end
  end

  assign started = count == 2'd2;

  dmsc_reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n & started),
    .scan_mode (1'b0),
    .rst_n_int (rst_n_int)
  );

endmodule
