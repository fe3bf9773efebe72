// Memory access counter, bound into each memory wrapper of the bench build
//
// Counts the clocks on which the wrapper enables its macro, split into reads
// and writes, and prints them when the run ends. The counts give the memory
// power as counted accesses times the macros' energies.

module dmsc_access_count (
  input logic clk,
  input logic scan_en,
  input logic request,
  input logic write
);

  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned clocks = 0;

  always @(posedge clk) begin
    clocks <= clocks + 1;
    if (request && !scan_en) begin
      if (write) begin
        writes <= writes + 1;
      end else begin
        reads <= reads + 1;
      end
    end
  end

  final begin
    $display("ACCESSES %m reads %0d writes %0d clocks %0d", reads, writes, clocks);
  end

endmodule

bind dmsc_sram_512x64 dmsc_access_count u_access_count (.clk(clk), .scan_en(scan_en), .request(request), .write(write));
bind dmsc_sram_1024x64 dmsc_access_count u_access_count (.clk(clk), .scan_en(scan_en), .request(request), .write(write));
