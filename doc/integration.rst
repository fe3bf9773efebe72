DMSC integration notes
======================

The DMSC block is a flat hard block for one 2,048-column stripe, so the image
processor places four copies. Each copy has a single supply, one functional
clock (``clk_pix``, 9.8 ns) and a test clock (``clk_scan``, 40 ns), with its
signal pins on three edges. Its core is about 2,950 to 2,990 um wide and 1,840
to 1,870 um high, with a margin of about 10 um on each side. The outline is
fixed from the measured cell area at RTL freeze (*DMSC specification*, section
"Floorplan").

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views/`` and checks that each Liberty view reads and has every signal
port of the block, and that the LEF outline equals the die.

=====================  ===================================================
view                   content
=====================  ===================================================
``dmsc.gds``           the block's layout merged with the layouts of its ten
                       memories
``dmsc.lef``           outline, signal pins on Metal2 and Metal3, supply
                       pins on TopMetal1, obstructions from Metal1 to
                       Metal5, nothing on TopMetal2
``dmsc_CORNER.lib``    one timing view per corner, slow_1p08V_125C,
                       typ_1p20V_25C and fast_1p32V_m40C
``dmsc.v``             Verilog of the routed block, with the scan chains and
                       the memory instances
``dmsc.spef``          parasitics of the routed block, nominal extraction
``dmsc_func.sdc``      constraints of the functional mode (``clk_pix``)
``dmsc_shift.sdc``     constraints of the scan shift mode (``clk_scan``)
=====================  ===================================================

Each timing view comes from the functional constraints without the port
drivers, with the corner's cell and memory libraries and the nominal
parasitics, since the kit's minimum and maximum extraction rules do not
agree with its nominal ones. The kit has no fast memory view at -40 C, so the
fast view takes the memories' at -55 C. The setup and hold checks of the views
include the block's 5% on-chip variation, but the clock-to-output arcs carry
the plain delays of the corner.

Pins
----

The input stream enters on the west edge and the output stream and status
leave on the east edge, both on Metal3. Clocks, reset and scan are on the
south edge, on Metal2, in the gap between the two southern memories of the
middle and east columns. The ports themselves are listed in *DMSC interface*,
section "Ports".

Supply
------

``VDD`` and ``VSS`` are the block's TopMetal1 straps, 4 um wide at a 100 um
pitch, running north to south over the whole core. The chip feeds them with
its TopMetal2 rails, which run west to east over the block and must cross each
strap at least every 200 um, with vias at every crossing. The memories'
array supply is tied to ``VDD`` inside the block.

The block has no shapes on TopMetal2, so the chip is free to route its rails
and signals over the block on that layer. TopMetal1 is taken by the block's
straps.

The block keeps its static drop within 3% on each rail (36 mV at 1.2 V),
counted from the TopMetal2 crossings to its cells. This is the block's share
only. The chip's own drop from its pads to the crossings adds to it, and the
chip's budget must cover both (*DMSC specification*, section "Power grid").

Clock and reset
---------------

``clk_pix`` and ``clk_scan`` are expected from a driver like sg13g2_buf_8.
The block's clock tree starts at the pin. Its port budgets are counted from
the mean arrival of the clock at its registers, and the Liberty views carry
the insertion delay from the pin, so the chip times its paths to and from the
block against those views with the clock pin as the reference.

``rst_n`` asserts asynchronously and is released on ``clk_pix`` inside the
block, so the chip can drive it without a synchronizer of its own. It must be
low on at least two consecutive clock edges, and the first beat taken is the
one two clocks after ``rst_n`` is sampled high (*DMSC interface*, section
"Reset"). In test, ``rst_n`` must be low across every change of
``scan_mode`` and high while shifting and capturing.

Port budgets
------------

Every input is registered at its pin and every output leaves from a register
at its pin. The chip must meet these budgets at the slow corner, with the
block's figures measured from the mean clock arrival at its registers:

===============================  =========  ==========  ======================
ports                            direction  chip's      drive or load
                                            share (ns)
===============================  =========  ==========  ======================
``s_axis_*``                     in         3.9         like sg13g2_buf_4
``m_axis_*``                     out        4.9         30 fF at most
``stat_err``                     out        4.9         10 fF at most
``rst_n``, ``scan_*`` inputs     in         4.9         like sg13g2_buf_4
``scan_out``                     out        4.9         10 fF at most
===============================  =========  ==========  ======================

For an input the chip's share is the latest arrival after the clock edge, and
the data must be held until the edge (a minimum of 0 ns). For an output it is
the time that the chip's path to the next register may take after the data
leaves the block. In shift mode the same figures apply against the 40 ns
period of ``clk_scan``.

Scan
----

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, of equal
length. Shift runs at 25 MHz on ``clk_scan`` with ``scan_mode`` and
``scan_en`` high, and the memories are disabled while ``scan_en`` is high
(*DMSC specification*, section "Scan").

Programming
-----------

``LINE_PERIOD`` must be set to the sensor's line period in ``clk_pix``
clocks (1,024 to 65,535) before the frame starts. The block never looks for a
line start in the data. It opens a window of 1,024 clocks at each expected
start, so a wrong value cuts and flags every line after the first
(*DMSC interface*, sections "Input stream" and "Registers"). ``FRAME_LINES``
must be a multiple of 4. Configuration packets go between frames and take
effect at the next accepted start of frame.

The next start of frame must come at least 12 x LINE_PERIOD + K + 1 clocks
after the last clock of the previous frame's last line window, with K = 58.
At a line period of 1,024 that is 12,347 clocks, or 121 us. An earlier start
of frame is flagged and its frame is dropped (*DMSC interface*, section
"Output stream"). A sensor that keeps its line starts on the line period grid
through blanking needs at least 13 blank line periods at a line period of
1,024 to 1,081 clocks, and 12 from 1,082 up.
