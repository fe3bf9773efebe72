// Tile memory
//
// Three 1024x64 macros hold the statistics of tile row T at address tx of
// macro T mod 3 and the coefficients of row T at address 512 + tx of macro
// (T + 1) mod 3. On each macro the statistics writes and the sharpener's reads
// go first and never meet, and neither uses a macro on two clocks in a row, so
// a solver access that finds its macro taken waits just one clock in a holding
// flag. The solver keeps its read address and its write word on the port
// until the access can have waited.

module dmsc_tile_mem (
  input  logic             clk,
  input  logic             rst_n_int,
  input  logic             scan_en,
  input  logic             st_write,
  input  logic [1:0]       st_macro,
  input  logic [8:0]       st_address,
  input  logic [63:0]      st_data,
  input  logic             sh_read,
  input  logic [8:0]       sh_address,
  input  logic [1:0]       sh_macro_a,
  input  logic [1:0]       sh_macro_b,
  input  logic             sh_same,
  output logic [63:0]      sh_data_a,
  output logic [63:0]      sh_data_b,
  input  logic [2:0]       solver_read_enable,
  input  logic [8:0]       solver_read_address,
  output logic [2:0]       solver_read_valid,
  output logic [2:0][63:0] solver_read_data,
  input  logic             solver_write,
  input  logic [1:0]       solver_write_macro,
  input  logic [8:0]       solver_write_address,
  input  logic [63:0]      solver_write_data
);

  logic [2:0]        stats_hit;
  logic [2:0]        sharpen_hit;
  logic [2:0]        priority_hit;
  logic [2:0]        solver_write_new;
  logic [2:0]        solver_request;
  logic [2:0]        solver_is_write;
  logic [2:0]        solver_granted;
  logic [2:0]        held;
  logic [2:0]        held_write;
  logic [2:0]        request;
  logic [2:0]        write;
  logic [9:0]        address [3];
  logic [63:0]       write_data [3];
  logic [63:0]       read_data [3];
  logic [2:0]        solver_read_issued;
  logic [2:0]        solver_read_pending;
  logic [1:0]        sharpen_fresh;
  logic [1:0]        select_a [2];
  logic [1:0]        select_b [2];
  logic              hold_clk;
  logic [63:0]       fresh_a;
  logic [63:0]       fresh_b;
  logic [63:0]       hold_a;
  logic [63:0]       hold_b;

  for (genvar m = 0; m < 3; m++) begin : g_macro
    // Arbitration
    assign stats_hit[m] = st_write && st_macro == 2'(m);
    assign sharpen_hit[m] = sh_read && (sh_macro_a == 2'(m) || (!sh_same && sh_macro_b == 2'(m)));
    assign priority_hit[m] = stats_hit[m] || sharpen_hit[m];
    assign solver_write_new[m] = solver_write && solver_write_macro == 2'(m);
    assign solver_request[m] = held[m] || solver_read_enable[m] || solver_write_new[m];
    assign solver_is_write[m] = held[m] ? held_write[m] : solver_write_new[m];
    assign solver_granted[m] = solver_request[m] && !priority_hit[m];

    always_ff @(posedge clk or negedge rst_n_int) begin
      if (!rst_n_int) begin
        held[m] <= 1'b0;
      end else begin
        held[m] <= solver_request[m] && priority_hit[m];
      end
    end

    always_ff @(posedge clk) begin
      held_write[m] <= solver_is_write[m];
    end

    // Macro inputs
    assign request[m] = priority_hit[m] || solver_request[m];
    assign write[m] = stats_hit[m] || (solver_granted[m] && solver_is_write[m]);
    assign write_data[m] = stats_hit[m] ? st_data : solver_write_data;

    always_comb begin
      if (stats_hit[m]) begin
        address[m] = {1'b0, st_address};
      end else if (sharpen_hit[m]) begin
        address[m] = {1'b1, sh_address};
      end else if (solver_is_write[m]) begin
        address[m] = {1'b1, solver_write_address};
      end else begin
        address[m] = {1'b0, solver_read_address};
      end
    end

    // Solver read data, at the port 2 clocks after the read reaches the macro
    assign solver_read_issued[m] = solver_granted[m] && !solver_is_write[m];

    always_ff @(posedge clk or negedge rst_n_int) begin
      if (!rst_n_int) begin
        solver_read_pending[m] <= 1'b0;
        solver_read_valid[m] <= 1'b0;
      end else begin
        solver_read_pending[m] <= solver_read_issued[m];
        solver_read_valid[m] <= solver_read_pending[m];
      end
    end

    assign solver_read_data[m] = read_data[m];
  end

  // Macros
  dmsc_sram_1024x64 u_tile0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (request[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data (write_data[0]),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data[0])
  );

  dmsc_sram_1024x64 u_tile1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (request[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data (write_data[1]),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data[1])
  );

  dmsc_sram_1024x64 u_tile2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (request[2]),
    .write      (write[2]),
    .address    (address[2]),
    .write_data (write_data[2]),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data[2])
  );

  // Sharpener read data
  // The word is at the port 2 clocks after the read and stays there until the
  // next sharpener read returns, although solver reads reuse the macros'
  // output registers in between.
  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      sharpen_fresh <= '0;
    end else begin
      sharpen_fresh <= {sharpen_fresh[0], sh_read};
    end
  end

  always_ff @(posedge clk) begin
    select_a[0] <= sh_macro_a;
    select_b[0] <= sh_same ? sh_macro_a : sh_macro_b;
    select_a[1] <= select_a[0];
    select_b[1] <= select_b[0];
  end

  always_comb begin
    case (select_a[1])
      2'd0: fresh_a = read_data[0];
      2'd1: fresh_a = read_data[1];
      default: fresh_a = read_data[2];
    endcase
    case (select_b[1])
      2'd0: fresh_b = read_data[0];
      2'd1: fresh_b = read_data[1];
      default: fresh_b = read_data[2];
    endcase
  end

  dmsc_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (sharpen_fresh[1]),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_a <= fresh_a;
    hold_b <= fresh_b;
  end

  assign sh_data_a = sharpen_fresh[1] ? fresh_a : hold_a;
  assign sh_data_b = sharpen_fresh[1] ? fresh_b : hold_b;

  // Checks
  // The statistics writes and the sharpener's reads never share a macro, a
  // solver access waits at most one clock, and the solver's read and write
  // of one macro are apart. The sharpener never reads a coefficient that the
  // solver has not yet written into the row it is writing: its address is
  // below the last one written, or equal to it with that write done.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar m = 0; m < 3; m++) begin : g_check
    stats_sharpen_apart: assert property (@(posedge clk) disable iff (!rst_n_int)
      !(stats_hit[m] && sharpen_hit[m]));
    solver_wait_once: assert property (@(posedge clk) disable iff (!rst_n_int)
      !(held[m] && priority_hit[m]));
    solver_accesses_apart: assert property (@(posedge clk) disable iff (!rst_n_int)
      !(held[m] && (solver_read_enable[m] || solver_write_new[m])));
    solver_read_write_apart: assert property (@(posedge clk) disable iff (!rst_n_int)
      !(solver_read_enable[m] && solver_write_new[m]));
    coefficient_written: assert property (@(posedge clk) disable iff (!rst_n_int)
      !(sharpen_hit[m] && solver_write_macro == 2'(m)
        && (sh_address > solver_write_address
            || (sh_address == solver_write_address
                && (solver_write_new[m] || (held[m] && held_write[m]))))));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
