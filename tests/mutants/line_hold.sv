// The 20 clocks after a line start, and whether the line inputs are still as they were at it

module mutant_line_hold (
  input  logic        clk,
  input  logic        rst_n_int,
  input  logic        line_start,
  input  logic [13:0] line_index,
  input  logic [13:0] frame_lines,
  output logic        holding,
  output logic        steady
);

  logic [4:0]  since;
  logic [13:0] start_index;
  logic [13:0] start_lines;

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      since <= '0;
    end else if (line_start) begin
      since <= 5'd1;
    end else if (since == 5'd20) begin
      since <= '0;
    end else if (since != '0) begin
      since <= since + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      start_index <= line_index;
      start_lines <= frame_lines;
    end
  end

  assign holding = since != '0;
  assign steady = !line_start && line_index == start_index && frame_lines == start_lines;

endmodule
