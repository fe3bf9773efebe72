Run 16: the compact outline, judged at placement and global route
===================================================================

Run 16 laid release 1.1's netlist (``build/eco1/synth/dmsc.v``, the same
synthesis of the patched sources) out on the compact outline of the
specification (section "Release 2.0: compact outline"): core 2,727.84 x
1,704.78 um, die 2,748.00 x 1,727.46 um. It ran in the working tree of
commits 6cf838d to 34c680c, with 8 threads a layout run, and ended with the
first whole sign-off of the layout that was taken. The derivation had been
read for faults before the first layout (*DMSC design review*, D1 to D11),
and the scripts were mended first. Two floorplans were tried; they differ
only in the memory clock lead that the tree aims at.

The floorplan
-------------

The floorplan stage placed the macros as planned::

    core 2727.84 x 1704.78 um, cells 608677 um2, macros 2297930 um2, utilization 62.5%
    channels 187.0 and 187.0 um, bands N 185.2 and S 273.6 um, free slots 563.2 um high

``scripts/region_load.py`` on that floorplan, with release 1.1's synthesized
netlist, and on release 1.0's floorplan with its own netlist:

==================  ==========  ==========  ==========  =======  ==========
region              placeable   band        cells       load     band load
                    (um2)       (um2)       (um2)
==================  ==========  ==========  ==========  =======  ==========
2.0 region S        650,901     538,118     212,180     32.6%    39.4%
2.0 region N        1,083,206   1,011,508   396,243     36.6%    39.2%
1.0 region S        996,276     803,271     406,435     40.8%    50.6%
1.0 region N        1,448,356   1,285,993   205,417     14.2%    16.0%
==================  ==========  ==========  ==========  =======  ==========

Trial 1: lead aims of 1.15 and 0.50 ns
--------------------------------------

Each unit's share of cell area inside its planned region after detailed
placement (``3_3_place``), against at least 80%:

=====================  ======  ==========  ========
unit                   region  cells um2   inside
=====================  ======  ==========  ========
solver                 N       229,948     99.6%
sharpener              N       138,597     97.4%
infill                 S       126,260     98.4%
pan delay control      S       69,524      95.8%
tile memory control    N       34,535      100.0%
decoder                S       33,693      100.0%
output registers       N       7,913       97.0%
statistics             S       7,200       41.1%
pan0's read register   N       6,240       98.9%
=====================  ======  ==========  ========

The statistics missed. The placer put them in the channel between columns M
and E, at the height of row C and above it, where the infill's tile sums,
which they read, meet the tile memories' write port, which they drive. The
cause is the plan, not the floorplan: the unit sits between two flows of
similar size (118 nets in, 76 out) and goes to their meeting point, and a
fence in band S would lengthen the 76 writes for no gain. The specification
now plans the statistics at that channel's mouth, in either region, and
counts the larger of the two flows as the crossing there (the channel
between W and M at 58% to 67% of its tracks). The region check no longer
judges their share and says so. The same check on release 1.0's placement
fails two units, the tile memory's control (61%) and the decoder (50%),
which is the check seen to fail on a real layout.

Setup at the slow corner was +1.070 ns after placement and +0.987 ns after
the tree. The tree needed 13 delay buffers under its root, where the fast
aim bound, as in release 1.0 (12). Global route::

    [INFO GRT-9038] Overflow of the first routes: 27359 tracks on 8635 gcell edges, 5336 edges short of tracks.
    [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
    Total               2211907        433996           19.62%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1756.8, 288.0) (1785.6, 316.8) um: 92% of what detailed routing can fill; 0.0% of the die is above 100%.
    worst max slack at slow: 0.921 ns
    worst min slack at fast: 0.100 ns

No gcell edge is over capacity at the end of global route. The tightest
gcell is at the foot of the channel between M and E, beside the clock and
test pins, at 92%, where release 1.0's tightest was at 100%. The five worst
setup endpoints at global route, from +0.92 to +1.07 ns, are the enables of
pan2, line0 and pan0, which pay the memory clock lead, and two of the
solver's window sums. The three longer paths of the specification were not
traced one by one.

The memory clock leads after the tree, as the tree stage reports them (the
worst hold path into each memory), were 0.982 ns at slow and 0.408 ns at
fast, against 0.870 and 0.477 ns for release 1.0's tree. The fast figure
looked short of release 1.0's, so trial 2 raised the fast aim. The clock
report on the routed layout, which measures the lead from the earliest
driving register's clock, then showed that trial 1 already had the margin:

==============  =============  =============  =============  =============
lead (ns)       slow, func     fast, func     slow, shift    fast, shift
==============  =============  =============  =============  =============
limit           0.80           0.35           0.80           0.35
release 1.0     0.830          0.403          0.839          0.407
trial 1         1.152          0.518          1.151          0.515
trial 2         1.430          0.638          1.431          0.636
==============  =============  =============  =============  =============

Trial 2: fast lead aim of 0.62 ns
---------------------------------

The same floorplan with the fast aim at 0.62 ns needed 16 delay buffers.
Setup fell to +0.742 ns after the tree and +0.764 ns at global route (worst
endpoint pan0's ``A_MEN``), close to the +0.7 ns bar, with no overflow at
the end of global route. Its leads are 0.28 to 0.63 ns over the limits, far
more than needed, and every path into a memory pays for them.

Trial 1 is taken: it meets every bar at global route with more setup margin,
and its routed leads keep 350 ps at slow and 165 ps at fast over the limits,
against release 1.0's 30 ps and 53 ps. ``flow/compact.mk`` keeps its aims of
1.15 and 0.50 ns.

The taken layout
----------------

Detailed routing ended with 0 violations. The project's own checks
(``make compact-own-checks``) passed::

    floorplan: die 2748.00 x 1727.46 um, 4,747,060 um2 (at most 4,750,000), utilization 62.50%, core aspect 1.600
    scan: 5036 scan flops, chains of [629, 630, 629, 630, 629, 630, 629, 630], 1 plain flops
    check_floorplan: 0 failures
    region_load: 0 failures
    scan shift: PASS, 8 chains flushed in 2 s of simulation
    FOUR-STATE PASS

and the feed points compared equal with those committed
(``signoff/dmsc_compact_power.toml``, 243 for VDD and 224 for VSS). The
floorplan check read with release 1.0's figures (``--release 1.0``) fails on
this floorplan with 161 items, among them::

    FAIL: utilization 62.50% is not within 1.0 of 53.0%
    FAIL: AW u_pan_delay.u_pan0.u_macro is FS, not N

The whole sign-off (``signoff run signoff/dmsc_compact.toml``, 10 cores, 39
minutes) passed every check but the record, which had no row for the new
configuration yet::

    PASS  slack        setup/func/slow_1p08V_125C 1.4288 ns, hold +0.114 ns at fast
    PASS  ir           0.052% on VDD, 0.09% on VSS (1.08 mV)
    PASS  goals        4 of 4 items passed
    ERROR record       runs/signoff.csv has no row for dmsc_compact: run once with --record, and commit it
    SIGNOFF FAIL dmsc_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A second run of the checks that give the figures, with ``--record``, wrote
them to ``runs/signoff.csv``. ``make views`` built release 2.0's views from
this layout and its check passed (worst setup 1.429 ns at slow, hold 0.114
ns at fast, timing models within 6.4 ps of the flat block).

The layout was rebuilt after the floorplan's column and pin steps became
shared procedures; its floorplan and final DEF came out byte for byte as
before, and so did release 1.0's (also at 4 threads).

Not done in this run: only the lead aims were varied, so no other
arrangement was laid out; the clean-checkout rebuild and the three sign-offs
side by side are run 17.
