// Tile statistics word, written to the tile memory a clock after each strobe

module dmsc_stats (
  input  logic        clk,
  input  logic        rst_n_int,
  input  logic        scan_en,
  input  logic        tile_valid,
  input  logic [11:0] tile_row,
  input  logic [8:0]  tile_col,
  input  logic [11:0] tile_r,
  input  logic [11:0] tile_g1,
  input  logic [11:0] tile_g2,
  input  logic [11:0] tile_b,
  input  logic [11:0] tile_pan_upper0,
  input  logic [11:0] tile_pan_upper1,
  input  logic [11:0] tile_pan_lower0,
  input  logic [11:0] tile_pan_lower1,
  output logic        st_write,
  output logic [1:0]  st_macro,
  output logic [8:0]  st_address,
  output logic [63:0] st_data
);

  // Green and pan means
  logic [11:0] green;
  logic [11:0] pan;

  assign green = 12'((13'(tile_g1) + 13'(tile_g2) + 13'd1) >> 1);
  assign pan = 12'((14'(tile_pan_upper0) + 14'(tile_pan_upper1) + 14'(tile_pan_lower0) + 14'(tile_pan_lower1) + 14'd2) >> 2);

  // Tile row modulo 3
  // Every base-4 digit has weight 1 modulo 3, so the digit sum (at most 18)
  // has the same residue.
  logic [4:0] digit_sum;
  logic [1:0] row_macro;

  assign digit_sum = 5'(tile_row[1:0]) + 5'(tile_row[3:2]) + 5'(tile_row[5:4]) + 5'(tile_row[7:6]) + 5'(tile_row[9:8]) + 5'(tile_row[11:10]);
  assign row_macro = 2'(digit_sum % 5'd3);

  // Write port
  logic word_clock;

  dmsc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (tile_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  logic [47:0] statistics;

  always_ff @(posedge word_clock) begin
    st_macro <= row_macro;
    st_address <= tile_col;
    statistics <= {pan, tile_b, green, tile_r};
  end

  assign st_data = {16'h0, statistics};

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      st_write <= 1'b0;
    end else begin
      st_write <= tile_valid;
    end
  end

endmodule
