DMSC integration notes
======================

The DMSC block is a flat hard block for one 2,048-column stripe, so the image
processor places four copies. Each copy has one supply, a pixel clock
(``clk_pix``, 9.8 ns) and a test clock (``clk_scan``, 40 ns). Its signal pins
are on three edges, its supply pins are TopMetal1 straps, and it leaves
TopMetal2 to the chip. The ports and their behaviour are specified in
*DMSC interface*.

Releases 1.0 and 1.1 share one outline, pins and supply, which the sections
from "Outline" to "Clocks" give. Release 2.0 has the same function as release
1.1 on a smaller die, with the same ports on the same edges but at new
positions; its outline, pins, feed points and clock arrivals are in the
section "Release 2.0". Port timing, reset, programming and the scan
procedure are the same for all three. The scan chains' lengths are each
release's own, and the section "Scan" gives them.

Outline
-------

The outline of releases 1.0 and 1.1 is fixed. It was derived at RTL freeze from the measured cell
area (*DMSC specification*, section "Outline"). The core is 1.6:1 at 53%
utilization of 609,655 um2 of cells, counted with scan flops, and 2,297,930
um2 of macros. The margins are whole sites (0.48 um) across and whole rows
(3.78 um) up, so rows, cell pins and tracks stay in step.

=====================  ===================  ========================================
item                   size (um)            position (um)
=====================  ===================  ========================================
die                    2,982.72 x 1,874.88  (0, 0) to (2,982.72, 1,874.88)
core                   2,962.56 x 1,852.20  (10.08, 11.34) to (2,972.64, 1,863.54)
west and east margins  10.08 (21 sites)
south and north        11.34 (3 rows)
margins
=====================  ===================  ========================================

Every position in these notes is counted from the lower left corner of the
die, with the block in its own orientation (R0).

Pins
----

=============================  =====  ======  ====  ==============================
ports                          edge   layer   pins  pin centres along the edge (um)
=============================  =====  ======  ====  ==============================
``s_axis_*``                   west   Metal3  27    y = 546.0 to 567.8
``m_axis_*``, ``stat_err``     east   Metal3  102   y = 1,302.8 to 1,391.9
clocks, ``rst_n``, ``scan_*``  south  Metal2  21    x = 1,894.1 to 2,127.4
=============================  =====  ======  ====  ==============================

The input stream enters in the southern logic band and the output stream
leaves from the northern one. The south pins lie in the gap between the two
southern memories of the middle and east columns. The layer, position and
shape of every signal pin are listed in *DMSC pin positions*, which is
generated from the routed block's DEF. That page and the spans above come
from the signed-off layout (run 10 in ``runs/``).

Supply
------

``VDD`` and ``VSS`` are the block's TopMetal1 straps, 4 um wide and running
north to south over the whole core. They alternate at 50 um, so each net has
a strap every 100 um:

========  ========================  ======  ========================
net       strap centres, x (um)     straps  extent, y (um)
========  ========================  ======  ========================
``VSS``   35.08 + 100 n, n = 0..29  30      10.71 to 1,864.17
``VDD``   85.08 + 100 n, n = 0..28  29      11.12 to 1,863.76
========  ========================  ======  ========================

The chip feeds the block with its own TopMetal2 rails, which run west to east
over the block. Every strap must be fed at least every 200 um along its
length, by a rail of its own net crossing it with a via at the crossing. The
block's static drop was analysed with these feed points, one rail of each net
every 200 um and the two nets 100 um apart (to within 0.5 um, because some
VSS straps start lower):

========  =========================  ===========
net       rail centres, y (um)       feed points
========  =========================  ===========
``VDD``   61.1 + 200 k, k = 0..9     290
``VSS``   161.1 + 200 k, k = 0..8    270
========  =========================  ===========

A chip grid with rails at these positions, or at a finer pitch that still
crosses each strap within every 200 um, is covered by the block's figure. The
feed points stand in ``signoff/dmsc_power.toml``, written by
``scripts/power_sources.py`` from the floorplan's straps, and ``make
signoff`` fails if they no longer match the layout.

The block keeps its static drop within 1% on each rail (12 mV at 1.2 V),
counted from the TopMetal2 crossings to its cells. The requirements allow
3% on each rail from the pads to the cells, so the chip's share is 2%
(24 mV at 1.2 V), from its pads to the crossings (*DMSC specification*,
section "Power grid").

The block has no shapes on TopMetal2, so the chip is free to route its rails
and signals over the block on that layer. The memories' array supply is tied
to ``VDD`` inside the block.

Clocks
------

==============  ===========  ============  ============  ==============
clock           period (ns)  setup         hold          driver assumed
                             uncertainty   uncertainty
                             (ns)          (ns)
==============  ===========  ============  ============  ==============
``clk_pix``     9.8          0.30          0.05          sg13g2_buf_8
``clk_scan``    40           0.30          0.05          sg13g2_buf_8
==============  ===========  ============  ============  ==============

Every cell and wire delay is derated by 5% in both modes (0.95 early, 1.05
late).

Each clock pin drives the block's own tree, so the chip sees the insertion
delay from the pin to the registers. The chip must balance its own tree
against it, so that its registers that talk to the block are clocked at about
the block's mean arrival. The insertion delays below are the late arrivals
at every register clock pin, with the routed parasitics.

======  ======  ===========  ===========  ===========  ===========
mode    corner  min (ns)     mean (ns)    max (ns)     spread (ns)
======  ======  ===========  ===========  ===========  ===========
func    slow    3.082        3.218        3.375        0.293
func    fast    1.424        1.479        1.538        0.114
shift   slow    2.996        3.132        3.289        0.293
shift   fast    1.392        1.446        1.506        0.114
======  ======  ===========  ===========  ===========  ===========

These figures come from ``make clock-report`` on the signed-off layout (run
10), with ``scan_en`` timed as an input in shift mode. The report covers the
slow and fast corners. For the typical corner, the sign-off gives the clock
arrival at the register that it takes as the reference of the port budgets:
1.974 ns in functional mode and 1.927 ns in shift mode, against 3.087 and
3.012 ns at slow (run 11). The memories' clocks
arrive earlier than the registers' (1.78 to 1.93 ns at slow, 0.80 to 0.86 ns
at fast), because
each memory's clock is taken from the tree ahead of the registers that drive
it (*DMSC specification*, section "Memory read"). The Liberty views carry
these insertion delays in their arcs from the clock pin.

Port timing
-----------

Every input is sampled by a register at its pin and every output leaves from
a register at its pin, with no logic between. The constraints give the chip
a share of each period. It is counted from the mean clock arrival at the
block's registers (the mean column above), not from the clock pin. The same
shares apply in shift mode against the 40 ns of ``clk_scan``.

=================================  =========  ==========  =========  ================
ports                              direction  chip's      minimum    drive or load
                                              share (ns)  (ns)
=================================  =========  ==========  =========  ================
``s_axis_*``                       in         3.9         0.0        like sg13g2_buf_4
``rst_n``, ``scan_mode``,          in         4.9         0.0        like sg13g2_buf_4
``scan_en``, ``scan_in``
``m_axis_*``                       out        4.9         0.0        30 fF at most
``stat_err``, ``scan_out``         out        4.9         0.0        10 fF at most
=================================  =========  ==========  =========  ================

For an input, the share is the latest time after the clock edge at which the
data may reach the pin. For an output, it is the time that the chip's path
from the pin to its next register may take, setup included. The minimum of
0 ns means that the chip holds every input until the clock edge at the
block's registers, and that the block changes no output before that edge, so
the chip meets hold at its own registers from there.

In functional mode ``scan_mode`` and ``scan_en`` are held low and are not
timed. In shift mode ``scan_mode`` is held high, and ``scan_en`` is timed as
an input with the 4.9 ns share.

Reset
-----

``rst_n`` is active low, asserted asynchronously and released on
``clk_pix`` inside the block (*DMSC interface*, section "Reset"). A normal
reset runs as follows:

#. The chip drives ``rst_n`` low. ``m_axis_tvalid``, ``m_axis_tuser``,
   ``m_axis_tlast`` and ``stat_err`` go to 0 at once, even with the clock
   stopped, and ``m_axis_tdata`` is 0 from the first clock edge.
#. ``rst_n`` stays low for at least two consecutive edges of ``clk_pix``.
#. The chip releases ``rst_n`` from a register on ``clk_pix``, within its
   4.9 ns share. Let t be the first clock at which the block samples it high.
#. The block ignores the inputs at t and t+1 and takes its first beat at
   t+2. That beat may be a start of frame but never starts a packet.

The block releases its reset through two registers, so a release that is
not timed to ``clk_pix`` is also safe, but the first beat taken is then
uncertain by one clock. Reset keeps the memories' contents and returns both
register sets to their reset values.

Programming
-----------

The block is configured in band, by packets on the input stream between
frames. Their format, the key, the registers and their ranges, and the cases
in which a packet is rejected are specified in *DMSC interface*, sections
"Configuration packets" and "Registers". A packet takes effect at the next
accepted start of frame. The rules that matter most to the chip's sender are
these:

* The first beat taken after reset never starts a packet. A sender that
  configures the block right after reset leaves at least one idle clock
  (``s_axis_tvalid`` low) before the key.
* ``LINE_PERIOD`` must equal the sensor's line period in ``clk_pix`` clocks
  (1,024 to 65,535) before the frame starts. The block never looks for a
  line start in the data. It opens a window of 1,024 clocks at each expected
  start, so a wrong value cuts and flags every line after the first.
* ``FRAME_LINES`` must be a multiple of 4.
* From release 1.1, ``COLOUR_OFF`` (0x05) set to 1 gives frames of pan
  only, with R, G and B at 0. A chip that sends to both releases must not
  write 0x05 to release 1.0, which rejects the packet.
* A start of frame is accepted only 12 x LINE_PERIOD + 59 clocks or more after
  the last clock of the previous frame's last line window (*DMSC interface*,
  section "Output stream"). An earlier one is flagged and its frame is
  dropped.

For example, at a line period of 1,024 clocks the next start of frame may
come 12,347 clocks (121 us) after the last input window. A sensor that keeps
its line starts on the line period grid through blanking needs at least 13
blank line periods at a line period of 1,024 to 1,081 clocks, and 12 from
1,082 up.

Scan
----

The block has full scan in eight chains, ``scan_in[i]`` to ``scan_out[i]``,
shifted on ``clk_scan`` at 25 MHz. The first register of the reset
synchronizer is the only register outside the chains. The chains' lengths
differ between releases: each new layout (releases 1.0, 2.0, 2.1, 2.2 and
2.3) is stitched anew from its own flops, and the ECOs of releases 1.1 and
2.4 add flops to the chains of the layout they change. Each release's lengths,
read from its routed netlist by the scan shift check (``make scan-shift``
and each release's own checks, run 31), are:

=======  ========================================  ==========  ============
release  flops on chains 0 to 7                    scan flops  shift clocks
                                                               a load
=======  ========================================  ==========  ============
1.0      628, 629, 629, 629, 629, 629, 629, 629    5,031       629
1.1      630, 630, 630, 630, 629, 629, 629, 629    5,036       630
2.0      629, 630, 629, 630, 629, 630, 629, 630    5,036       630
2.1      629, 630, 629, 630, 629, 630, 629, 630    5,036       630
2.2      631, 632, 631, 632, 631, 632, 631, 632    5,052       632
2.3      631, 632, 631, 632, 631, 632, 631, 632    5,052       632
2.4      635, 632, 631, 632, 631, 632, 631, 632    5,056       635
=======  ========================================  ==========  ============

The chains are within one flop of each other, except chain 0 of release
2.4, which carries the fix's four flops. The scan order of each chain is in
the release's netlist (``dmsc.v`` under "Views"). A load shifts as many
clocks as the release's longest chain has flops, the last column. A shorter
chain takes its pattern's bits on the last clocks of the load, so the bits
shifted in ahead of them are padding, and it gives its captured bits out on
the first clocks of the unload. A test runs as follows:

#. With ``rst_n`` low, the tester sets ``scan_mode`` high. The clock
   multiplexer then passes ``clk_scan``, and ``rst_n`` drives the control
   registers' resets directly.
#. The tester releases ``rst_n`` and keeps it high while patterns are shifted
   and captured.
#. With ``scan_en`` high, it gives the release's shift clocks a load (the
   table above) on ``clk_scan`` to load the chains. The memories are
   disabled while ``scan_en`` is high, so shifting writes nothing into
   them, and every clock gate is open.
#. With ``scan_en`` low, it gives the capture clocks on ``clk_scan``, then
   shifts the result out, the same number of clocks, while loading the next
   pattern.
#. To leave test mode, the tester drives ``rst_n`` low, sets ``scan_mode``
   low and then runs the normal reset above.

``rst_n`` must be low across every change of ``scan_mode``, because the reset
bypass switches then (*DMSC specification*, section "Scan").

Release 2.0
-----------

Release 2.0 lays release 1.1's netlist out anew on a die 15% smaller
(*DMSC specification*, section "Release 2.0: compact outline"). The chip must
take its new abstract, because the outline, the pin positions and the feed
points change. The margins are those of release 1.0.

=====================  ===================  ========================================
item                   size (um)            position (um)
=====================  ===================  ========================================
die                    2,748.00 x 1,727.46  (0, 0) to (2,748.00, 1,727.46),
                                            4,747,060 um2
core                   2,727.84 x 1,704.78  (10.08, 11.34) to (2,737.92, 1,716.12)
=====================  ===================  ========================================

The ports keep their edges, layers and names:

=============================  =====  ======  ====  ==============================
ports                          edge   layer   pins  pin centres along the edge (um)
=============================  =====  ======  ====  ==============================
``s_axis_*``                   west   Metal3  27    y = 233.5 to 348.6
``m_axis_*``, ``stat_err``     east   Metal3  102   y = 823.2 to 1,198.7
clocks, ``rst_n``, ``scan_*``  south  Metal2  21    x = 1,777.0 to 1,943.0
=============================  =====  ======  ====  ==============================

Every pin is listed in *DMSC pin positions, release 2.0*, generated from the
layout's DEF (run 16).

The supply straps are as in release 1.0, 4 um TopMetal1 straps of
alternating nets 50 um apart, over the smaller core. The feed points follow
the same rule, a crossing at least every 200 um along each strap, and are
listed in ``signoff/dmsc_compact_power.toml``:

========  ========================  ======  =======================  ===========
net       strap centres, x (um)     straps  rail centres, y (um)     feed points
========  ========================  ======  =======================  ===========
``VSS``   35.08 + 100 n, n = 0..27  28      161.1 + 200 k, k = 0..7  224
``VDD``   85.08 + 100 n, n = 0..26  27      61.1 + 200 k, k = 0..8   243
========  ========================  ======  =======================  ===========

Release 1.0's feed points do not fit this die, and a chip grid at release
1.0's rail positions feeds release 2.0 only where its rails cross the smaller
block.

The clock tree is built as in release 1.0, with a longer lead of the memory
clocks. The late arrivals at the register clock pins, with the routed
parasitics (``make compact-clock-report``, run 16):

======  ======  ===========  ===========  ===========  ===========
mode    corner  min (ns)     mean (ns)    max (ns)     spread (ns)
======  ======  ===========  ===========  ===========  ===========
func    slow    3.014        3.136        3.298        0.284
func    fast    1.370        1.421        1.500        0.130
shift   slow    3.027        3.149        3.311        0.284
shift   fast    1.405        1.456        1.535        0.130
======  ======  ===========  ===========  ===========  ===========

The memories' clocks arrive at 1.51 to 1.59 ns at slow and 0.68 to 0.71 ns at
fast, and lead their driving registers by at least 1.151 ns and 0.515 ns.
The views of release 2.0 carry the arrivals in their arcs, and its
stand-alone SDCs give the port delays measured on its own tree.

Release 2.1
-----------

Release 2.1 is the 125 MHz grade of release 2.0: the same function at a
``clk_pix`` of 8.0 ns (*DMSC specification*, section "Release 2.1: the 125
MHz grade"). The chip takes it in place of release 2.0 without touching its
floorplan. It keeps:

* the die (2,748.00 x 1,727.46 um) and the core,
* every pin, with its layer, size and position (each pin is placed where
  release 2.0's layout has it, and ``make fast-abstract-check`` compares
  them),
* the supply straps and the feed points of ``signoff/dmsc_compact_power.toml``,
* the port budgets in ns (3.9 ns in, 4.9 ns out, counted from the mean clock
  arrival), the modes, ``clk_scan`` at 40 ns and the reset and scan rules.

What changes for the chip is the clock and the timing: ``clk_pix`` may run
at 8.0 ns, the block's netlist, parasitics, timing models and stand-alone
SDCs are 2.1's own, and the tree's arrivals differ. The late arrivals at the
register clock pins, with the routed parasitics (``make fast-clock-report``,
run 18):

======  ======  ===========  ===========  ===========  ===========
mode    corner  min (ns)     mean (ns)    max (ns)     spread (ns)
======  ======  ===========  ===========  ===========  ===========
func    slow    3.108        3.210        3.320        0.213
func    fast    1.407        1.454        1.521        0.115
shift   slow    3.038        3.140        3.251        0.213
shift   fast    1.382        1.430        1.497        0.115
======  ======  ===========  ===========  ===========  ===========

The mean arrival is 0.07 ns later than release 2.0's at slow, so the chip's
port timing must be taken from 2.1's views, not 2.0's. The memories' clocks
lead their driving registers by 1.17 to 1.32 ns (1024x64) and 1.06 to 1.15
ns (512x64) at slow, and by 0.49 ns or more at fast.

Release 2.2
-----------

Release 2.2 is release 2.1 at less power: the same function, clock and
footprint, with clock gates and memory enables added in the RTL (*DMSC
specification*, section "Release 2.2: the low-power grade"). The chip takes
it in place of release 2.1 without touching its floorplan. It keeps the die,
every pin with its layer, size and position, the supply straps and feed
points, the port budgets, the modes, ``clk_scan`` at 40 ns and the reset and
scan rules, all as release 2.1 (``make lowpower-abstract-check`` compares
the die, pins and feed points with release 2.0's). The scan chains keep
their ports and shift through every new gate in shift mode.

The block's power budget falls: 50.8 mW at the 125 MHz workload against
release 2.1's 62.6 mW, so the image processor's four blocks draw about 203
mW instead of 251 (the sign-off's power check, typical corner; run 20). The
static drop stays far inside the block's share at the same feed points.

The block's netlist, parasitics, timing models and stand-alone SDCs are
2.2's own, and the tree's arrivals differ from 2.1's. The late arrivals at
the register clock pins, with the routed parasitics (``make
lowpower-clock-report``, run 20):

======  ======  ===========  ===========  ===========  ===========
mode    corner  min (ns)     mean (ns)    max (ns)     spread (ns)
======  ======  ===========  ===========  ===========  ===========
func    slow    3.095        3.240        3.346        0.251
func    fast    1.393        1.472        1.520        0.128
shift   slow    3.050        3.195        3.301        0.251
shift   fast    1.384        1.464        1.512        0.128
======  ======  ===========  ===========  ===========  ===========

The mean arrival is 0.03 ns later than release 2.1's at slow, and the
spread 0.04 ns wider, since more registers now sit a gate deeper; the chip's
port timing must be taken from 2.2's views. The memories' clocks lead their
driving registers by 1.09 to 1.14 ns (1024x64) and 0.89 to 0.97 ns (512x64)
at slow, and by 0.39 ns or more at fast.

Release 2.4
-----------

Release 2.4 is release 2.3 with the BLANK_QUIET register at address 0x06
(*DMSC interface*, "Registers"), made by a fix in metal and via layers only
(*DMSC specification*, section "Release 2.4: the metal fix"). The chip takes
it in place of release 2.3 without touching its floorplan: the abstract is
release 2.3's byte for byte (``make metal-lef-check``), and the die, pins,
supply straps, feed points, port budgets, modes and reset and scan rules do
not change.

The register resets to 0, which keeps release 2.3's frame errors. A host
that sets it to 1 gets one frame-error pulse for each blanking line of
embedded data instead of 1,024, and still one pulse a line for a frame whose
start of frame was lost or that runs longer than FRAME_LINES, so the
image processor's error counter should expect one pulse for each embedded
line it knows of. Like every register, it takes effect at the next accepted
start of frame. A write to 0x06 is accepted with any value from release 2.4
on; a host that used 0x06 as a deliberately unknown address to test
rejection must use 0x07.

The masks that change are Metal1 to Metal4 and Via1 to Via3. The base
layers (every cell and the fill in their places), Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2 keep release 2.3's shapes, so a wafer
held after the base layers, or after Metal5 and the top metals where the
sequence allows, takes release 2.4 with those masks alone. The fix used 21
spare cells of clusters c43 (beside the decoder) and c41 (beside the error
register); ``doc/spare_table_metal.rst`` marks them, and the field keeps 66
whole clusters and the unused cells of the two.

Scan chain 0 has four more flops (635, the others 631 and 632), so a load
takes 635 shift clocks, three more than release 2.3's 632 (section "Scan");
the test program must take the new chain lengths and the scan order from
release 2.4's netlist. The chip must
take 2.4's netlist, parasitics, timing models and stand-alone SDCs.

Release 2.3
-----------

Release 2.3 is release 2.2 with a field of spare cells (*DMSC
specification*, section "Release 2.3: the spare field"): the same netlist
of logic, function, clock and footprint, with 68 clusters of tied-off cells
placed among the logic, so that a later fix can change metal and via layers
only. The chip takes it in place of release 2.2 without touching its
floorplan. The die, every pin with its layer, size and position, the supply
straps and feed points, the port budgets, the modes and the reset and scan
rules are release 2.2's (``make spare-abstract-check`` compares the die,
pins and feed points with release 2.0's).

The field lies in both logic bands, the free slots and the channels, clear
of the memories' halos and pin rows and of the places where the global
route is crowded (``doc/spare_routed.png``, ``doc/spare_table.rst``). Each
cluster holds two or four scan flops with reset behind its own clock gate,
mux2, nand, nor, xor and xnor gates, inverters, a buffer and its own tie
cells. Its flops are held in reset and its gate is shut, so the spares
never switch, and they are on no scan chain. A metal-only fix can:

- change a decode, compare or constant in the decoder and sequencer, add a
  gating or forcing term on an output flag or on one unit's enable or
  select, or buffer a path for a hold or setup repair, with the gates of
  the clusters within 150 um of the registers concerned (300 um for a
  buffer);
- add a one-bit configuration register, with its staged, written, shadow
  and active flops in one large cluster beside the sequencer and a copy
  beside the unit that reads it, taking the reset through a spare buffer
  and ``scan_en`` from the nearest net with room;
- open a cluster's gate, whose clock pin is already a balanced sink of the
  tree, and hop the used flops into the scan chains, one a chain.

It can't add more state than the clusters within reach hold (four flops in
a large cluster, two in a general one), move a register, change a memory or
a port, or widen a bus. A fix also changes the chip's view of the block:
new netlist, parasitics and timing models, and the port timing must be
taken again.

The block's power is 51.4 mW at the 125 MHz workload, 0.6 mW over release
2.2's (the sign-off's power check; run 24): the 68 cluster gates are sinks
of the clock tree, which grew to reach them. The late arrivals at the
register clock pins, with the routed parasitics (``make
spare-clock-report``, run 24):

======  ======  ===========  ===========  ===========  ===========
mode    corner  min (ns)     mean (ns)    max (ns)     spread (ns)
======  ======  ===========  ===========  ===========  ===========
func    slow    3.213        3.336        3.467        0.255
func    fast    1.436        1.505        1.563        0.127
shift   slow    3.143        3.266        3.397        0.255
shift   fast    1.413        1.482        1.540        0.127
======  ======  ===========  ===========  ===========  ===========

The mean arrival is 0.10 ns later than release 2.2's at slow, so the chip's
port timing must be taken from 2.3's views. The memories' clocks lead their
driving registers by 1.19 to 1.34 ns (1024x64) and 1.12 ns (512x64) at slow,
and by 0.50 ns or more at fast.

Views
-----

``make views`` writes the hand-off views of release 2.4 into
``build/views/`` and checks them, with its timing views and SDCs at the 8.0
ns pixel clock. ``make views-2.3`` does the same for release 2.3 into
``build/views_2.3/``, ``make views-2.2`` for release 2.2 into
``build/views_2.2/``, ``make views-2.1`` for release 2.1 into
``build/views_2.1/``, ``make views-2.0`` for release 2.0 into
``build/views_2.0/``, ``make views-1.1`` for release 1.1, from the ECO's
layout, into ``build/views_1.1/``, and ``make views-1.0`` for release 1.0
into ``build/views_1.0/``. Releases 1.0 and 1.1 have the same outline, pins
and supply, so only their netlist, parasitics, timing models and GDS differ,
and the same holds between releases 2.0 to 2.4. Release 2.0 differs from
1.0 in all its views.

=============================  ==================================================
view                           content
=============================  ==================================================
``dmsc.gds``                   layout of the block merged with those of its ten
                               memories
``dmsc.lef``                   abstract: outline, signal pins on Metal2 and
                               Metal3, supply pins on TopMetal1, obstructions
                               from Metal1 to Metal5, nothing on TopMetal2
``dmsc.v``                     routed netlist, with the scan chains and the
                               memory instances
``dmsc_pg.v``                  the same netlist with the ``VDD`` and ``VSS``
                               pins and connections
``dmsc_CORNER.spef``           parasitics of the routed block, one per corner,
                               for slow (maximum RC), typ and fast (minimum RC)
``dmsc_CORNER.lib``            timing model, one per corner, for slow (1.08 V,
                               125 C), typ (1.20 V, 25 C) and fast (1.32 V,
                               -40 C)
``dmsc_MODE_CORNER.sdc``       constraints of one mode at one corner, standing
                               alone, for ``func`` and ``shift`` at each of the
                               three corners
sky130 reference netlist       the same RTL synthesized on sky130
port record                    *DMSC sky130 port record*
=============================  ==================================================

CORNER is the full corner name, such as ``slow_1p08V_125C``, so the
functional constraints at the fast corner are
``dmsc_func_fast_1p32V_m40C.sdc``.

The same rules build the views of another routed layout that has the same
file names (``final.odb``, ``final.def`` and ``final.gds``). ``VIEWS_PNR``
names its folder, ``VIEWS_SKY130`` the sky130 reference netlist and
``VIEWS_OUT`` the folder of the views. They default to ``build/pnr``,
``build/synth_sky130/dmsc.v`` and ``build/views``.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The committed constraints count the port budgets from the mean clock arrival
at the block's registers, which only a timer that has the block's layout can
find. The stand-alone SDCs give the same budgets as plain port delays. Each
input delay is the chip's share plus the clock arrival at the register
nearest the mean, and each output delay is the share minus that arrival. The
late arrival goes into the -max delays and the early one into the -min
delays. The arrival is measured on the routed tree with one corner loaded
and that corner's parasitics, as the sign-off measures it.

In functional mode the clock arrives at the reference register at 3.243 ns
at the slow corner and at 1.419 ns at the fast one, so every file holds at
its own corner only. The chip reads ``dmsc_func_slow_1p08V_125C.sdc`` with
``dmsc_slow_1p08V_125C.spef`` and the slow Liberty views, and likewise at typ
and fast. The slow file read at the fast corner would make every -min input
delay 1.65 ns too late and hide hold misses at the block's inputs.

A make views run on the release 1.0 layout measured these arrivals and
delays. The register nearest the mean is the same in both modes but differs
by corner (``u_infill.delay_early[24]`` at slow,
``u_pan_delay.g_slot[2].beat[22]`` at typ and ``u_infill.live_odd[8]`` at
fast), and each file names its own in a comment. Every -min input delay
equals the early arrival and every -min output delay is its negative. The
worst slacks are those of the whole block, timed on ``dmsc.v`` with the file
and its corner's Liberty and SPEF.

==============================  =======  =======  ============  ======  ======  ======  =====
SDC file                        arrival  arrival  input         input   output  worst   worst
                                early    late     delay         delay   delay   setup   hold
                                (ns)     (ns)     -max,         -max,   -max    slack   slack
                                                  ``s_axis_*``  others  (ns)    (ns)    (ns)
                                                  (ns)          (ns)
==============================  =======  =======  ============  ======  ======  ======  =====
``dmsc_func_slow_1p08V_125C``   2.932    3.243    7.143         8.143   1.657   1.301   0.373
``dmsc_func_typ_1p20V_25C``     1.875    2.074    5.974         6.974   2.826   3.391   0.225
``dmsc_func_fast_1p32V_m40C``   1.283    1.419    5.319         6.319   3.481   3.788   0.116
``dmsc_shift_slow_1p08V_125C``  2.860    3.163    7.063         8.063   1.737   28.806  0.373
``dmsc_shift_typ_1p20V_25C``    1.830    2.025    5.925         6.925   2.875   31.157  0.224
``dmsc_shift_fast_1p32V_m40C``  1.253    1.387    5.287         6.287   3.513   32.500  0.116
==============================  =======  =======  ============  ======  ======  ======  =====

The midpoints of these arrivals are the reference arrivals given under
"Clocks" (3.087 ns in functional mode at slow, for example).

The views check reads each file on ``dmsc.v`` with its own corner's Liberty
and SPEF, and fails if a file is missing or if any message comes while it is
read, such as an object that matches nothing. It then times the committed
constraints on the routed layout at the same corner and fails if any port's
setup or hold slack differs from that of the stand-alone file by more than
1 ps. In the run above they agreed within 0.5 ps, which is the rounding of
the delays to 1 ps. A fast file in place of the slow one was off by up to
1.8 ns and failed.
