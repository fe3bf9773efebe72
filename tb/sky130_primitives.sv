// Edge-true models of the sky130 cell primitives, for the netlist testbench

// The bench's compiler turns the kit's sequential primitive tables into
// blocking assignments, so a flop placed after another takes the new value on
// the same edge. The cell models are read with NO_PRIMITIVES and use these.

// Flops
module sky130_fd_sc_hd__udp_dff$P (
  output reg  Q,
  input  wire D,
  input  wire CLK
);

  always @(posedge CLK)
    Q <= D;

endmodule

module sky130_fd_sc_hd__udp_dff$PR (
  output reg  Q,
  input  wire D,
  input  wire CLK,
  input  wire RESET
);

  always @(posedge CLK or posedge RESET)
    if (RESET)
      Q <= 1'b0;
    else
      Q <= D;

endmodule

module sky130_fd_sc_hd__udp_dff$PS (
  output reg  Q,
  input  wire D,
  input  wire CLK,
  input  wire SET
);

  always @(posedge CLK or posedge SET)
    if (SET)
      Q <= 1'b1;
    else
      Q <= D;

endmodule

module sky130_fd_sc_hd__udp_dff$NSR (
  output reg  Q,
  input  wire SET,
  input  wire RESET,
  input  wire CLK_N,
  input  wire D
);

  always @(posedge CLK_N or posedge SET or posedge RESET)
    if (SET)
      Q <= 1'b1;
    else if (RESET)
      Q <= 1'b0;
    else
      Q <= D;

endmodule

// Latches
module sky130_fd_sc_hd__udp_dlatch$P (
  output reg  Q,
  input  wire D,
  input  wire GATE
);

  always_latch
    if (GATE)
      Q <= D;

endmodule

module sky130_fd_sc_hd__udp_dlatch$lP (
  output reg  Q,
  input  wire D,
  input  wire GATE
);

  always_latch
    if (GATE)
      Q <= D;

endmodule

module sky130_fd_sc_hd__udp_dlatch$PR (
  output reg  Q,
  input  wire D,
  input  wire GATE,
  input  wire RESET
);

  always_latch
    if (RESET)
      Q <= 1'b0;
    else if (GATE)
      Q <= D;

endmodule

// Multiplexers
module sky130_fd_sc_hd__udp_mux_2to1 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);

  assign X = S ? A1 : A0;

endmodule

module sky130_fd_sc_hd__udp_mux_2to1_N (
  output wire Y,
  input  wire A0,
  input  wire A1,
  input  wire S
);

  assign Y = ~(S ? A1 : A0);

endmodule

module sky130_fd_sc_hd__udp_mux_4to2 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire A2,
  input  wire A3,
  input  wire S0,
  input  wire S1
);

  assign X = S1 ? (S0 ? A3 : A2) : (S0 ? A1 : A0);

endmodule
