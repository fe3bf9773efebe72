Run 24: release 2.3, the whole sign-off and the comparison with release 2.2
===========================================================================

Run 24 signed off the layout that run 23 took, in the working tree of
commit 52192c0 (``build/spare``, final DEF sha256 5d6c69e6...), with
``signoff run signoff/dmsc_spare.toml -j 4 --record`` started through
``scripts/signoff_queue.py``, which measured its memory. It also ran the
project's own checks (``make spare-own-checks``) and ``make views`` on the
same build.

The whole sign-off
------------------

::

    PASS  clocks       10 of 10 items passed, 471 s
    PASS  power        3 of 3 items passed, 539 s
    PASS  lvs          11 of 11 items passed, 756 s
    PASS  rtl          7 of 7 items passed, 885 s
    PASS  ir           2 of 2 items passed, 1174 s
    PASS  gatesim      18 of 18 items passed, 1968 s
    PASS  drc          3 of 3 items passed, 2123 s
    PASS  mutants      2 of 2 items passed, 2166 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmsc_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check has nothing to compare on a first run; its 14 figures are
now release 2.3's rows in ``runs/signoff.csv``. The structure check passes
with no allowance for the spares, equiv and rtl take the 160 spare flops
that nothing observes, gatesim runs the bench on the final netlist with
them held in reset, and the clock and constraint checks pass with their
gates shut. The RTL check leaves 281 of 18,115 compare points to random
cycles, as its note says.

The sign-off's whole process tree, its DRC decks included, peaked at 11.6
GB at ``-j 4`` (36 minutes, run alone); ``runs/signoff_memory.csv`` holds
it, and the other configurations stay at the 12 GB estimate until a run
measures them.

Own checks: floorplan (0 failures, scan chains of 631 and 632 with the 160
spare flops off them), the reach check (PASS, 68 clusters, 2,120 cells),
abstract (PASS against release 2.0's die, 152 pins and 467 feed points),
regions (0 failures), clock report (every memory clock leads its driving
registers), scan shift through the eight chains (PASS) and four-state reset
(PASS). ``make views`` built release 2.3's views, and their check passed.

Release 2.2 against release 2.3
-------------------------------

Release 2.2 from run 20; release 2.3 from this run.

=======================================  =====================  =====================
figure                                   release 2.2            release 2.3
=======================================  =====================  =====================
spare clusters, cells, area              none                   68 (56 general, 12
                                                                large); 2,120 cells;
                                                                29,909 um2
placed cells, cell area                  46,128; 707,605 um2    48,415; 738,152 um2
                                                                (46,295 and 708,244
                                                                without the spares)
utilization, routed                      64.6%                  65.3%
wire length                              3.31 m                 3.35 m
global route, tightest area              (1,872, 288 um), 91%   (792, 1,282 um), 92%
global-route overflow, first / end       0 / 0                  0 / 0
Metal2 / Metal3 use, infill's tightest   51% / 63%              40% / 67%
area (1,740 to 1,960 by 250 to 390 um)
Metal2 / Metal3 use below tile1          48% / 75%              35% / 74%
(981 to 1,766 by 1,266 to 1,336 um)
Metal2 / Metal3 use, solver's tightest   62% / 78%              51% / 76%
area (1,340 to 1,430 by 1,050 to 1,120)
setup, func, slow / typ / fast           +0.717 / +1.555 /      +0.474 / +1.571 /
                                         +2.000 ns              +2.012 ns
hold, func, fast / slow                  +0.110 / +0.363 ns     +0.126 / +0.363 ns
setup, shift, slow; hold, shift, fast    +23.722; +0.110 ns     +21.451; +0.126 ns
memory lead, slow (least, 1024x64 /      1.088 / 0.894 ns       1.192 / 1.117 ns
512x64)
memory lead, fast (least, 1024x64 /      0.477 / 0.391 ns       0.523 / 0.500 ns
512x64)
insertion delay, func, slow (min /       3.095 / 3.240 /        3.213 / 3.336 /
mean / max)                              3.346 ns               3.467 ns
tree sinks, skew at the tree             5,053, 122 ps          5,213, 148 ps
port register skew                       0.123 ns               0.133 ns
power at the 125 MHz workload            50.84 mW               51.43 mW (+0.60)
clock (check's figure)                   6.22 mW                6.74 mW
clock buffers (per-instance table)       4.70 mW                5.23 mW
sequential (check's figure)              12.58 mW               12.60 mW
register clock pins (18.8 fJ an edge)    8.23 mW                8.23 mW
combinational (check's figure)           9.57 mW                9.62 mW
memories (check's figure)                22.46 mW               22.47 mW
leakage                                  0.016 mW               0.016 mW
static IR drop, worst rail               0.063% (0.76 mV)       0.094% (1.13 mV)
DRC markers                              0                      0
=======================================  =====================  =====================

The Metal2 shares read the gcells' usage against the tracks that the
router may fill; release 2.3's Metal2 adjustment of 0.60 gives it a tenth
more of them, so its Metal2 figures are lower partly for that. The setup
slack at slow fell by 0.24 ns, through the placement that the clusters and
the two settings moved: the worst path now runs from tile0's read capture
register into the solver's lane 4 (+0.474 ns, 25 levels, a nor2 of 0.99 ns
the largest delay, ``scripts/path_classes.py``), where release 2.2's was
at a port (+0.717 ns).

The field costs 0.60 mW, against the specification's estimate of 0.43 mW
and target of 0.3 mW. By the per-instance table, 0.53 mW of it is in the
clock buffers that the tree added to reach the 68 cluster gates (5.23 mW
against 4.70) and about 0.13 mW in the rows without a unit name, where the
gates' own clock pins stand; the units' registers and memories draw as in
release 2.2. The target is missed; the goal of 56.3 mW is met with 4.9 mW
to spare. The static drop rose from 0.063% to 0.094%, still a thirtieth of
the 3% limit; this run did not trace where.
