// Testbench check, bound into dmsc_tile_mem: every coefficient read finds its word written in the current row

module dmsc_tile_order_check (
  input  logic       clk,
  input  logic       rst_n_int,
  input  logic [2:0] request,
  input  logic [2:0] write,
  input  logic [2:0] stats_hit,
  input  logic [2:0] sharpen_hit,
  input  logic [9:0] address [3]
);

  // One flag per coefficient slot. A solver write to slot 0 begins a new row
  // on its macro and clears the others.
  logic [511:0] written [3];

  initial begin
    for (int m = 0; m < 3; m++) begin
      written[m] = '0;
    end
  end

  always @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (rst_n_int && sharpen_hit[m] && !written[m][address[m][8:0]]) begin
        $error("order check: macro %0d coefficient %0d read before it was written", m, address[m][8:0]);
      end
      if (request[m] && write[m] && !stats_hit[m]) begin
        if (address[m][8:0] == 9'd0) begin
          written[m] <= 512'd1;
        end else begin
          written[m][address[m][8:0]] <= 1'b1;
        end
      end
    end
  end

endmodule
