DMSC release notes
==================

Release 2.4
-----------

Release 2.4 adds the configuration register BLANK_QUIET at address 0x06
(*DMSC interface*, "Registers"). A camera that sends embedded data lines in
vertical blanking made every blanking line raise 1,024 frame-error pulses
on ``stat_err`` bit 1, so the image processor's error counter could no
longer see a real synchronisation fault. With the register's active bit at
1, a beat between frames that is neither a packet beat nor a packet start
gives a frame error only when it follows an idle clock or a TLAST beat: a
blanking line gives one pulse, and so does each line of a frame whose start
of frame was lost and each extra line of an over-long frame. A TUSER beat
that is not accepted is flagged whatever the bit. The register resets to 0,
so a host that never writes it sees release 2.3's behaviour, and a write
to 0x06, rejected up to release 2.3, is accepted with any value.

The register was made by changing metal and via layers only, on release
2.3's base layers: 21 spare cells of clusters c43 and c41 were rewired, and
no cell was added, removed, moved or resized (*DMSC specification*, section
"Release 2.4: the metal fix"). The masks that change are Metal1 to Metal4
and Via1 to Via3. Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 and
every base layer keep release 2.3's shapes, which the sign-off's frozen
check proves. Everything else is release 2.3's: ``clk_pix`` of 8.0 ns, two
pixels a clock, K = 58, the power bound of 56.3 mW and release 2.0's die,
pins, pin layers, supply straps and feed points.

Hand-off changes in release 2.4:

* ``make views`` builds release 2.4's views; ``make views-2.3`` builds
  release 2.3's. The abstract (``dmsc.lef``) is release 2.3's, byte for
  byte.
* Scan chain 0 carries the fix's four flops: it has 635 flops, the others
  631 and 632, so a load takes 635 shift clocks instead of 632.
* The block's netlist names the fix's new nets ``bq_...``; the used spare
  cells keep their ``spare_c43_...`` and ``spare_c41_...`` names.

Release 2.3
-----------

Release 2.3 is release 2.2 with a field of spare cells, ready for a fix in
metal and via layers only. Its netlist, function (COLOUR_OFF included),
``clk_pix`` of 8.0 ns, two pixels a clock, K = 58, power bound of 56.3 mW
and footprint are release 2.2's: the die, pins, pin layers, supply straps
and feed points are release 2.0's. Release 2.2 stays as released.

The field is 68 clusters of tied-off cells (*DMSC specification*, section
"Release 2.3: the spare field"), placed at the floorplan and kept through
every step, 2,120 cells and 29,909 um2 (4.2% of the block's cell area):

* 56 general clusters, each two scan flops with reset behind their own clock
  gate, two mux2, four nand2, four nor2, a nand3, an a21oi, an o21ai, an
  xor2, an xnor2, two inverters and a buffer;
* 12 large clusters beside the decoder and sequencer, each four flops and
  four mux2 and about twice the gates, enough for a new one-bit
  configuration register (staged, written, shadow and active) in one
  cluster.

Every listed register of the sequencer, the output registers and each
unit's controls lies within 150 um of clusters that hold each planned fix,
and every register within 300 um of a spare buffer (``doc/spare_table.rst``
lists the clusters, ``doc/spare_routed.png`` shows them). The spares are
tied to their own clusters' tie cells, their flops held in reset behind a
shut gate, and they are off the scan chains, so they see no edge and draw
only their gates' clock power.

No port, mode, register or timing budget changes. The block draws 51.4 mW
at the 125 MHz workload against release 2.2's 50.8 mW: the cluster gates
are 68 more sinks of the clock tree. The chip takes release 2.3 in place of
2.2 without touching its floorplan, and must take 2.3's netlist,
parasitics, timing models and stand-alone SDCs (*DMSC integration notes*,
section "Release 2.3").

Hand-off changes in release 2.3:

* ``make views`` builds release 2.3's views; ``make views-2.2`` builds
  release 2.2's.
* The block's netlist holds the spare cells, named ``spare_c01_...`` to
  ``spare_c68_...``; they are not in the RTL or the synthesized netlist.

Release 2.2
-----------

Release 2.2 is the low-power 125 MHz grade: release 2.1's function,
COLOUR_OFF included, at the same ``clk_pix`` of 8.0 ns, two pixels a clock
and K = 58, drawing 50.8 mW at the 125 MHz workload against release 2.1's
62.6 mW (19% less; the target was 56.3 mW). Every limit stays, and the die,
pins, pin layers, supply straps and feed points are release 2.0's, as in
release 2.1. Release 2.1 stays as released.

Four RTL measures, a patch set on release 2.1's sources (*DMSC
specification*, section "Release 2.2: the low-power grade"):

* the raw line buffer keeps each row slot whole, so a row write enables only
  the one or two line memories that hold its slot, and the line times that
  output an all-pan row read only that row's memory (2.956 memory accesses a
  clock become 2.243);
* each IHP memory wrapper clocks its read capture register only on the clock
  after a read;
* the pan delay's row start table is clocked only on a row's first beat;
* the sharpener's column pipeline is clocked in groups, each only on the
  edges whose values a later stage uses.

Every new clock gate takes ``scan_en`` as its test enable, so it is open
while the chains shift. The netlist has 5,052 scan flops, 16 more than
release 2.1's, so the eight chains are 631 and 632 flops long against 2.1's
629 and 630, and a load takes 632 shift clocks (*DMSC integration notes*,
section "Scan"). No port, mode, register or timing budget changes. The
memory wrappers keep release 2.1's drive of ``A_WEN`` and ``A_REN``.

The chip takes release 2.2 in place of 2.1 without touching its floorplan.
It must take 2.2's netlist, parasitics, timing models and stand-alone SDCs,
whose clock arrivals differ, and may lower the block's power budget
(*DMSC integration notes*, section "Release 2.2").

Hand-off changes in release 2.2:

* ``make views`` built release 2.2's views at 8.0 ns (``make views-2.2``
  since release 2.3); ``make views-2.1`` builds release 2.1's.
* The pin table of release 2.0 (*DMSC pin positions, release 2.0*) holds for
  release 2.2 too.

Release 2.1
-----------

Release 2.1 is the 125 MHz grade of release 2.0, for sensors that are read
out faster. Its function is release 2.0's, COLOUR_OFF included, at a
``clk_pix`` of 8.0 ns at the slow corner, with two pixels a clock and K = 58.
Every other limit stays: the uncertainty, the derates, hold at both corners,
the port budgets of 3.9 ns in and 4.9 ns out, ``clk_scan`` at 40 ns, the
block's share of IR drop and signals up to Metal5. Release 2.0 stays the
102 MHz grade.

The chip takes release 2.1 in place of release 2.0 without touching its
floorplan: the die, the pins with their layers and positions, the supply
straps and the feed points are release 2.0's. It must take 2.1's netlist,
parasitics, timing models and stand-alone SDCs, whose clock arrivals differ
(*DMSC integration notes*, section "Release 2.1").

No RTL changed. The sources are release 1.1's, synthesized for 8.0 ns, and
laid out on release 2.0's floorplan with a memory clock lead per macro size
(*DMSC specification*, section "Release 2.1: the 125 MHz grade"). The
period bound of 8.0 ns is release 2.1's own target, checked by its sign-off
configuration (``signoff/dmsc_fast.toml``); the locked limits keep 9.8 ns.

Hand-off changes in release 2.1:

* ``make views`` builds release 2.1's views, with its timing views and SDCs
  at 8.0 ns; ``make views-2.0`` builds release 2.0's.
* The pin table of release 2.0 (*DMSC pin positions, release 2.0*) holds for
  release 2.1 too.

Release 2.0
-----------

Release 2.0 is release 1.1's function, COLOUR_OFF included, laid out anew on
a die 15% smaller, so that the image processor's four blocks take less of
the chip. The netlist is the same synthesis of release 1.1's sources; the
ports, clocks, modes, timing budgets and every limit of release 1.0 stay.

Footprint change
~~~~~~~~~~~~~~~~

The chip must take release 2.0's abstract and feed points. Its outline, its
pin positions and the positions of its supply straps change, so it is not a
drop-in replacement for release 1.0 or 1.1, hence the major number.

=====================  ==================================  ==================================
item                   releases 1.0 and 1.1                release 2.0
=====================  ==================================  ==================================
die                    2,982.72 x 1,874.88 um,             2,748.00 x 1,727.46 um,
                       5,592,242 um2                       4,747,060 um2 (bound 4,750,000)
core                   2,962.56 x 1,852.20 um              2,727.84 x 1,704.78 um
``s_axis_*`` pins      west, y = 546.0 to 567.8 um         west, y = 233.5 to 348.6 um
``m_axis_*``,          east, y = 1,302.8 to 1,391.9 um     east, y = 823.2 to 1,198.7 um
``stat_err`` pins
clock, reset and       south, x = 1,894.1 to 2,127.4 um    south, x = 1,777.0 to 1,943.0 um
test pins
supply straps          VSS 30, VDD 29, TopMetal1,          VSS 28, VDD 27, TopMetal1,
                       every 100 um                        every 100 um
feed points            ``signoff/dmsc_power.toml``         ``signoff/dmsc_compact_power.toml``
=====================  ==================================  ==================================

The layers of the pins and straps, the free TopMetal2 and the clock
definitions are unchanged. The memory clocks lead their driving registers by
more than in release 1.0, and the insertion delay at the registers is about
0.08 ns shorter at slow (*DMSC integration notes*, section "Release 2.0").
The die bound of 4,750,000 um2 is release 2.0's own target, checked by its
sign-off configuration; the locked limits keep release 1.0's bound.

The memories are placed anew: the three tile memories in the north row, one
pan delay memory and two free slots in the second, the other three pan
delay memories in the third and the three line memories in the south row
(*DMSC specification*, section "Release 2.0: compact outline").

Hand-off changes in release 2.0:

* ``make views`` built release 2.0's views, ``make views-1.1`` those of
  release 1.1 and ``make views-1.0`` those of release 1.0. Since release
  2.1, release 2.0's are ``make views-2.0``.
* *DMSC pin positions, release 2.0* lists every pin of the new layout.

Release 1.1
-----------

Release 1.1 adds one register, COLOUR_OFF at address 0x05. While a frame's
active COLOUR_OFF is 1, R, G and B of every pixel of that frame's output
rows are 0, and pan, the output timing and the stream's flags are as
before. The register is written by configuration packets like the other
four. One behaviour of release 1.0 changes: a packet writing 0 or 1 to 0x05,
an unknown address in release 1.0 and rejected there, is now accepted
(*DMSC interface*, "Registers").

The block was changed by a functional ECO on release 1.0's routed layout:
361 cells added, 181 removed, no released cell moved or resized, the same
outline, pins and clock tree (*DMSC specification*, "Release 1.1 ECO"). The
README gives the commit and the run, and the figures, which equal release
1.0's within a few picoseconds.

Release 1.1 is signed off on its unchanged layout (run 28). Up to run 27
one sign-off item was open: the sign-off's equivalence check between the
ECO's netlist and a flat resynthesis of the patched RTL left some
partial-product registers of the solver's lane 0 undecided (6 to 18 of
5,037 registers in runs 12 to 14). The check now compares the ECO with a
reference netlist that keeps release 1.0's gates in every cone that the
patch leaves alone and is proved equal to the patched RTL (*DMSC
specification*, "Release 1.1 ECO"), and passes. Nothing of the layout,
netlist or hand-off views changed.

Hand-off changes in release 1.1:

* ``make views`` builds release 1.1's views, and ``make views-1.0`` those of
  release 1.0.
* The stand-alone SDCs are now one per mode and corner
  (``dmsc_MODE_CORNER.sdc``), each with port delays measured on that
  corner's tree, and hold at every sign-off corner. The views check reads
  each one on its corner's netlist and parasitics.
* The sky130 reference netlist is synthesized from the patched RTL and
  passes the patched bench, and the port record gives both releases' counts.

Release 1.0
-----------

Release 1.0 is the DMSC block for one 2,048-column stripe on IHP SG13G2,
signed off at a 102 MHz pixel clock (9.8 ns) in its functional and scan shift
modes, with the sky130 reference netlist and the port record. The README
gives the release commit, the sign-off run behind it and its figures.

Contents
~~~~~~~~

* RTL of the block, one module a file, with the IHP and sky130 wrappers of
  the memories, the clock gate and the clock multiplexer.
* The specification, the interface page (ports, registers, packets, reset,
  scan), the design review table and these integration notes.
* The reference model and its bench cases, the self-checking testbench and
  the unit benches.
* Constraints of the functional and shift modes.
* The flow from synthesis to a routed and streamed GDS, with scan insertion,
  the floorplan, power grid, clock tree and routing stages.
* The sign-off configuration with the locked limits, and the project's own
  checks (floorplan, feed points, clock report, scan shift, four-state reset,
  sky130 netlist bench, views check).

Hand-off
~~~~~~~~

``make views`` builds the hand-off from a clean checkout into
``build/views/`` and checks it (*DMSC integration notes*, section "Views"):

=============================  ===============================================
view                           content
=============================  ===============================================
``dmsc.gds``                   block layout with the ten memories merged
``dmsc.lef``                   abstract for the chip's floorplan and router
``dmsc.v``, ``dmsc_pg.v``      routed netlist, without and with supply pins
``dmsc_CORNER.spef``           parasitics at slow (maximum RC), typ and fast
                               (minimum RC)
``dmsc_CORNER.lib``            timing model of each corner
``dmsc_func.sdc``,             constraints of each mode, standing alone,
``dmsc_shift.sdc``             with port delays measured at slow
``dmsc_sky130.v``              sky130 reference netlist
``port_record.rst``            instance counts and cell area on both kits
=============================  ===============================================

Known weaknesses
~~~~~~~~~~~~~~~~

The README lists the known weaknesses of this release. The ones that matter
most at the chip level are these:

* The stand-alone SDCs hold at the slow corner only, because their port
  delays carry the slow tree's arrival. Release 1.1 gives one per corner.
* The memories' fast timing view is at -55 C, the cells' at -40 C.
* The first beat after a reset never starts a configuration packet, so a
  sender must leave an idle clock before a key that follows reset.
* The top-level bench runs no frame of 2,037 lines or more, so a fault in
  the top bit of the line count is caught only by the sequencer's unit bench.

Not checked
~~~~~~~~~~~

* The memories are black boxes to DRC and LVS, and their timing rests on the
  kit's Liberty views.
* The DRC deck's density rules were not run; the block has no metal fill
  beyond the filler cells.
* No flat timing of the block inside the chip was run, since there is no chip
  netlist yet. The views check compares each timing model with the block's
  own flat timing at that corner.
* The sky130 reference was synthesized and simulated, not laid out, and its
  timing is an estimate on the macros' typical view.
* Antenna rules rest on the router's check and on the sign-off's DRC deck.
  The kit's stricter antenna deck was not run.
