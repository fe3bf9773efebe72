DMSC sky130 port record
=======================

The DMSC block is built from one RTL on both kits. Only the wrappers of the
memories, the clock gate and the clock multiplexer differ, and on sky130 every
memory is made of sky130_sram_2kbyte_1rw1r_32x512_8 macros. The figures below
come from synthesis of the RTL of commit 76b18fe, in which the end of reset no
longer opens a packet.

Memories
--------

Each IHP single-port memory is replaced by sky130 macros of 512 words of 32
bits. A 512x64 memory takes two of them side by side, one for each half of the
word. A 1024x64 memory takes two banks of two, and address bit 9 selects the
bank through the chip selects. The second port of every sky130 macro (read
only) is tied off.

======================================  =====  =========================  ================
IHP macro                               count  sky130 macros              sky130 instances
======================================  =====  =========================  ================
RM_IHPSG13_1P_512x64_c2_bm_bist         3      2 (one per 32-bit half)    6
RM_IHPSG13_1P_1024x64_c2_bm_bist        7      4 (two banks of two)       28
total                                   10                                34
======================================  =====  =========================  ================

The sizes are those of the kits' LEF views:

==================================  ===================  ==========  =====================
macro                               size (um)            area (um2)  area per IHP memory
==================================  ===================  ==========  =====================
RM_IHPSG13_1P_512x64_c2_bm_bist     784.48 x 191.34      150,102     150,102
RM_IHPSG13_1P_1024x64_c2_bm_bist    784.48 x 336.46      263,946     263,946
sky130_sram_2kbyte_1rw1r_32x512_8   683.10 x 416.54      284,539     569,077 (512x64),
                                                                     1,138,154 (1024x64)
==================================  ===================  ==========  =====================

So the memories take 3.8 times the IHP area for a 512x64 and 4.3 times for a
1024x64.

Read timing
-----------

The IHP macro reads at the rising edge. Its output changes at that edge and
holds until the next read, so the wrapper registers it on every edge and the
data is valid after the edge that follows the access.

The sky130 macro registers its inputs at the rising edge but reads after the
falling edge, and its output is not held past the next rising edge (the kit's
functional model drives it unknown 1 ns after every rising edge). The wrapper
therefore registers a read flag with the access, and loads its output register
only at the next rising edge when that flag is set. The 1024x64 wrapper also
registers address bit 9 and picks the bank in front of that register, in the
half cycle that the early read data leaves. Read data is then valid after the
same edge as on IHP, so the common RTL sees the same one-cycle read and the
block keeps its latency.

Note that the sky130 capture path has about half a period, less the macro's
read time, where the IHP one has a full period less the access time. The
sky130 memory model has a typical Liberty view only, so the sky130 timing
(met with 0.01 ns to spare at 9.8 ns, by synthesis' own estimate of the
layout) is an estimate. No sky130 layout is made.

Write masks
-----------

The IHP macro has a bit mask (64 bits). The sky130 macro has a byte mask (4
bits for 32). The block writes either whole words or 16-bit quarters (the
infill line buffers), so every mask is uniform within a byte, and the sky130
wrapper passes bit 0 of each byte as the byte's enable.

Size on each kit
----------------

Both netlists were synthesized from the same sources at the slow corner, with
the same settings (registers kept, scan cells and delay cells left out).

=============  ===============  ===============  ================  ================
kind           IHP instances    IHP area (um2)   sky130 instances  sky130 area (um2)
=============  ===============  ===============  ================  ================
macros         10               2,297,930.3      34                9,674,307.9
flops          5,032            246,555.2        5,049             114,832.6
clock gates    49               1,511.4          49                919.6
ties           2                14.5             2                 7.5
buffers        4,083            25,728.2         2,627             11,741.3
logic          26,517           265,042.7        25,016            174,320.9
total          35,693           2,836,782.3      32,777            9,976,129.9
cells only     35,683           538,852.0        32,743            301,822.0
=============  ===============  ===============  ================  ================

The sky130 netlist has 17 more flops: the read flag of each of the ten
wrappers and the bank select of each of the seven 1024x64 wrappers. Neither
netlist has unmapped cells. The cell area is smaller on sky130 because its
cells are smaller (a flop takes about 23 um2 here against 49 um2 on IHP).
The IHP cell area is 0.4% above that of the netlist frozen with the RTL
(536,480 um2), from which the outline was set.

Release 1.1 adds the COLOUR_OFF register (*DMSC interface*, "Registers").
Its patched RTL, synthesized on both kits with the same settings, gives the
netlists below (run 13). Both gain
the five flops of the register (staged value, staged flag, shadow, active
copy and the copy beside the output register).

=============  ===============  ===============  ================  ================
kind           IHP instances    IHP area (um2)   sky130 instances  sky130 area (um2)
=============  ===============  ===============  ================  ================
macros         10               2,297,930.3      34                9,674,307.9
flops          5,037            246,791.1        5,054             114,952.7
clock gates    49               1,511.4          49                919.6
ties           2                14.5             2                 7.5
buffers        4,050            25,006.1         2,550             11,239.5
logic          26,220           262,089.4        24,585            168,420.3
total          35,368           2,833,342.8      32,274            9,969,847.6
cells only     35,358           535,412.5        32,240            295,539.7
=============  ===============  ===============  ================  ================

Synthesis draws the logic anew, so both 1.1 netlists come out a little
smaller than 1.0's although they hold more. The IHP layout of release 1.1 is
not this netlist but release 1.0's layout with the ECO on it (*DMSC
specification*, "Release 1.1 ECO").

Release 2.0 lays this same IHP netlist out anew on the compact outline, so
its synthesized counts are those of the table above, beside the same sky130
reference of the patched RTL. The layout swaps every flop for its scan twin
and adds the clock tree, the repair buffers, the ties beside their loads and
the antenna diodes. The routed netlists of releases 1.0 and 2.0 (fill left
out) compare as follows (run 16 for 2.0, the rebuilt release 1.0 layout of
the same session for 1.0):

=============  ================  ================  ================  ================
kind           1.0 instances     1.0 area (um2)    2.0 instances     2.0 area (um2)
=============  ================  ================  ================  ================
macros         10                2,297,930.2       10                2,297,930.2
flops          5,032             319,851.5         5,037             320,063.8
clock gates    49                1,511.4           49                1,511.4
ties           1,887             13,695.1          1,890             13,716.9
buffers        5,029             52,984.1          4,851             51,133.4
logic          31,099            296,799.6         31,072            291,840.8
diodes         598               3,255.0           361               1,965.0
cells only     43,694            688,096.7         43,260            680,231.3
=============  ================  ================  ================  ================

Release 2.0 has 178 fewer buffers and 237 fewer antenna diodes than release
1.0, and 0.70 mm2 less filler. Its sky130 reference is not laid out.

Release 2.1 is the same patched RTL synthesized for a pixel clock of 8.0 ns
on both kits, with the same settings otherwise (run 18). Synthesis at the
faster clock draws the solver's and the infill's paths for speed, so both
netlists grow:

=============  ===============  ===============  ================  ================
kind           IHP instances    IHP area (um2)   sky130 instances  sky130 area (um2)
=============  ===============  ===============  ================  ================
macros         10               2,297,930.3      34                9,674,307.9
flops          5,037            246,836.4        5,054             115,334.4
clock gates    49               1,511.4          49                919.6
ties           2                14.5             2                 7.5
buffers        4,805            29,747.1         4,835             22,622.9
logic          27,252           273,512.1        30,781            220,131.1
total          37,155           2,849,551.9      40,755            10,033,323.5
cells only     37,145           551,621.6        40,721            359,015.6
=============  ===============  ===============  ================  ================

The IHP cells take 3.0% more area than at 9.8 ns, and the sky130 cells
21.5% more, since sky130's slower cells leave its paths further from the
clock. By synthesis' own estimate of the layout, the sky130 netlist misses
8.0 ns by 0.55 ns (the latest path from the tile memory's selects into the
sharpener), where the IHP one misses by 0.04 ns before its layout and meets
8.0 ns with 0.66 ns to spare after it. The sky130 timing rests on the
macros' typical view and is an estimate; no sky130 layout is made. Neither
netlist has unmapped cells.

Release 2.2 is release 2.1's sources with the low-power patch set,
synthesized for 8.0 ns on both kits with the same settings (run 20):

=============  ===============  ===============  ================  ================
kind           IHP instances    IHP area (um2)   sky130 instances  sky130 area (um2)
=============  ===============  ===============  ================  ================
macros         10               2,297,930.3      34                9,674,307.9
flops          5,053            247,625.7        5,060             115,433.2
clock gates    67               2,066.6          57                1,069.8
ties           2                14.5             2                 7.5
buffers        4,911            30,391.2         4,802             22,330.2
logic          27,585           275,564.5        31,339            220,941.9
total          37,628           2,853,592.8      41,294            10,034,090.5
cells only     37,618           555,662.5        41,260            359,782.6
=============  ===============  ===============  ================  ================

The IHP netlist gains 16 flops (the ten wrappers' read flags and the line
buffer's six selects) and 18 clock gates (ten at the read capture registers,
one at the pan delay's start table and seven in the sharpener), for 0.7% more
cell area. The sky130 wrappers already load their read registers only after
a read, so they take no capture gate, and their netlist has 8 more gates
than release 2.1's. By synthesis' own estimate, the sky130 netlist misses
8.0 ns by 0.41 ns (the latest path from the sharpener's column valid into
its vertical blend); the IHP one meets it after layout with 0.72 ns to
spare. Neither netlist has unmapped cells. The sky130 netlist of release 2.2
passes the nine runs of the netlist bench with the same latency (``make
lowpower-bench-sky130``, run 20).

Release 2.3 takes release 2.2's synthesized netlist unchanged on both kits,
and adds the spare field in the layout only. Its final layout against
release 2.2's, fill left out (run 24):

==============================  ===============  ===============  ===============  ===============
placed instances                release 2.2      area (um2)       release 2.3      area (um2)
==============================  ===============  ===============  ===============  ===============
macros                          10               2,297,930        10               2,297,930
cells of the netlist, tree,     46,128           707,605          46,295           708,244
repair and diodes
spare cells                     --               --               2,120            29,909
total                           46,138           3,005,535        48,425           3,036,083
==============================  ===============  ===============  ===============  ===============

The spares are 2,120 cells in 68 clusters: 160 scan flops, 68 clock gates,
1,368 gates, inverters and buffers, and 524 tie cells, 4.2% of the cell
area. The rest grows by 167 cells and 639 um2, the clock buffers that reach
the cluster gates and repair. The sky130 reference is release 2.2's, since
the RTL is.

Release 2.4 keeps release 2.3's cells in their places and rewires 21 of
the spares. Its synthesized reference netlist, release 2.2's with the
changed registers' cones taken from the synthesis of 2.4's RTL, has 37,695
cells on IHP, 67 more than release 2.2's (280 added, 213 removed, four of
the added cells the new registers). Its final layout against release 2.3's,
fill left out (run 26):

==============================  ===============  ===============  ===============  ===============
placed instances                release 2.3      area (um2)       release 2.4      area (um2)
==============================  ===============  ===============  ===============  ===============
macros                          10               2,297,930        10               2,297,930
cells of the netlist, tree,     46,295           708,244          46,295           708,244
repair and diodes
spare cells used by the fix     --               --               21               450
spare cells unused              2,120            29,909           2,099            29,459
total                           48,425           3,036,083        48,425           3,036,083
==============================  ===============  ===============  ===============  ===============

The used spares are c43's four scan flops, its clock gate, four mux2, three
nand2, two nor2, a nand3, two o21ai and two inverters, and c41's nand2 and
inverter. The sky130 reference is synthesized from release 2.4's RTL and
passes the ten runs of the netlist bench at K = 58 (``make
metal-bench-sky130``, run 26).

Netlist simulation
------------------

``make bench-sky130`` runs the testbench on the sky130 netlist with the kit's
cell and memory models, with every register starting from a random value. It
checks every output beat against the same expected files as the RTL, on the
same clocks. The results below are those of the netlist in the table above.

==========  ======  ==========================================
run         result  figures
==========  ======  ==========================================
workload    pass    2.0 pixels a clock, K = 58 for every pixel
config      pass
lines       pass
blanking    pass
periods     pass
edges       pass
resets      pass
tall        pass
==========  ======  ==========================================

The eight runs take about a minute, after a build of about two minutes.
The sky130 netlist of release 1.1 passes the nine runs of the patched bench
(the eight above and ``colour``) in the same way, with the same latency.
``make eco-bench-sky130`` runs them. The sky130 netlist of release 2.1
passes the same nine runs with the same latency (``make
fast-bench-sky130``, run 18).

The simulation has zero delay, so it checks the sequence of every register and
macro access but not the timing of the half-cycle read. The cells' flops and
latches are modelled by the testbench's own primitives, because the simulator
reads the kit's sequential primitives as blocking assignments, under which a
flop placed after another takes the new value on the same edge. With the
kit's primitives the workload run gave no output beat at all. To see that a
late read is caught, the model's read delay after the falling edge was raised
from 3 ns to 6 ns, past the next rising edge, and the workload run then failed
on its first output beat.
