// Reset synchronizer with scan bypass

module dmsc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_int
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // In scan mode the pin drives the resets directly, so the tester controls them
  assign rst_n_int = scan_mode ? rst_n : second;

endmodule
