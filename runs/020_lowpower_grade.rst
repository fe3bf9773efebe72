Run 20: release 2.2, the low-power grade, measured, built and laid out
=======================================================================

Run 20 prepared release 2.2, release 2.1 at no more than 56.3 mW at the
125 MHz workload (*DMSC specification*, section "Release 2.2: the
low-power grade"), in the working tree of commits 3e14936 to the commit that
adds this record, with 8 threads a layout run. It measured where release
2.1's power goes, built four measures as a patch set, tried four layouts
and ended with the whole sign-off of the one taken.

Release 2.1's power, measured first
-----------------------------------

Release 2.1's layout was rebuilt from its committed flow (``make
fast-final``; its final DEF equals the released one, sha256 180a5968...) and
the sign-off's power check run on it alone (``signoff run
signoff/dmsc_fast.toml --only power``, 126 s)::

    PASS  power        3 of 3 items passed, 126 s
    figures: power_mw=62.638

the same figure as run 19. Its check figures: macros 27.73 mW, clock 8.37,
sequential 17.20, combinational 9.34, leakage 0.016. ``scripts/power_table.py``
read the per-instance table and the activity; the specification's tables
come from it (``make fast-power-table``), and the access counts from the
bench's workload run with the counter bound in (``make fast-access-count``).
The counted accesses (2.956 a clock) agree with the plan's count, and
counted times the Liberty energies they give 31.45 mW against the check's
27.73, as the review's finding P1 said. Fed a truncated table and an
unparsable activity line, the script stops with an error.

The specification's section with these tables and the estimates was
committed (3e14936) and read by one reviewer before the RTL changed
(findings L1 to L8, fixed in 61165c8).

A first draft of the patches was built and laid out once in this run before
the review, to see that the estimates were of the right size (51.46 mW on a
routed layout of release 2.1's settings). That draft differs from the
committed RTL in the read skip's select only (L6), and its layout was
replaced; no figure below comes from it.

The RTL and its checks
----------------------

The patch set ``lowpower/`` (commit e85fcab) holds the four measures. On
its sources:

* the locked bench, nine runs, passes at K = 58 (``make lowpower-bench``;
  ``workload`` at a line period of 1,024, ``periods`` at 1,025 to 1,030);
* the pan delay and tile memory unit benches, committed before the RTL
  (d0ca86e), pass with the capture-clock check, and their self-tests catch
  every planted fault (``make lowpower-unit-memories``);
* the infill unit bench at whole slots with the kit's memories and the
  capture-clock check passes, and its self-test catches seven planted faults
  (``make lowpower-unit-infill``, commit 99a6791);
* the sharpener unit bench passes (case ``h16_h24_p1024``); it leaves the
  new ``scan_en`` port unconnected, which the simulator takes as 0;
* the sign-off's lock, design, bench, coverage and mutant checks pass
  (``--only lock,design,bench,mutants,coverage``); the mutant draws of
  seeds 1 to 3 pass too, and their survivors are in ``tb/README.rst``;
* the sky130 netlist maps every memory (34 macros, no unmapped cell) and
  passes the nine runs of the netlist bench at K = 58 (``make
  lowpower-bench-sky130``).

The sign-off's equivalence and RTL checks then ran on the first netlist of
the committed RTL (its floorplan netlist, with scan flops) and on its placed
netlist, before any detailed route (``--only equiv,rtl -D stage=...``)::

    PASS  equiv        6 of 6 items passed, 14 s
    PASS  rtl          7 of 7 items passed, 388 s
        note: not a full proof: 549 of 18115 compare points rest on 20000 random cycles (...)

(the same for the placed netlist, 17 s and 388 s), and the project's own
proof (``make equiv`` on the placed netlist) proved it equal to the RTL in
full. Synthesis: 37,628 cells (37,618 without macros, 555,663 um2), 5,053
registers and 67 clock gates, against release 2.1's 37,155, 5,037 and 49.

Layouts tried
-------------

Each is release 2.2's netlist on release 2.0's floorplan, pins and feed
points, with release 2.1's settings unless named. Setup is the flow's worst
at slow at the end of global route, overflow the congestion table's total
after the first route and at the end of global route; the leads are the
clock report's least on the routed layout (``make lowpower-clock-report``).

=====  =============================  ==========  ============  ======================  ==================================
trial  change                         setup (ns)  overflow      leads, slow / fast      outcome
                                                  first / end   (ns)
=====  =============================  ==========  ============  ======================  ==================================
A      release 2.1's settings         +0.447      1 / 0 edges   0.593 / 0.294           routed, 51.62 mW, setup +0.447 ns
                                                                (pan2, both)            at sign-off; leads of pan2, pan3
                                                                                        and tile0 to tile2 out of their
                                                                                        windows
B      A with the placer's            +0.652      1 / 1 edge    not routed              the hot edge moved to the
       routability target at 0.80                                                       infill; setting dropped
C      A with the clock multiplexer   +0.746      0 / 0         0.894 / 0.391           taken: 50.84 mW, setup +0.717 ns,
       at release 2.1's place                                   (line1, both)           hold +0.110 ns at sign-off
=====  =============================  ==========  ============  ======================  ==================================

Trial A's first route ended one track over on one Metal2 edge in the
solver's band (1,332, 1,188 um; capacity 5, usage 6), and the repair
round's route ended at 0. A fresh global route of its final placement also
ends at 0 (a diagnostic run, not kept). Trial B, a stronger routability
target for the placer, moved the hot edge to the infill's tightest area,
which release 2.1 already had at 91%, and ended one edge over; it was
dropped and the setting not kept.

Trial A's leads were the cause of trial C. The clock report, read with the
earliest driving register of each memory, gave::

    memory u_pan_delay.u_pan2.u_macro clock 2.733 registers 220 earliest 3.326 lead 0.593
    memory u_tile_mem.u_tile0.u_macro clock 2.611 registers 170 earliest 3.316 lead 0.705

against release 2.1's 1.588 and 2.816 (lead 1.228) for pan2. The tree's
log showed why: its root buffer sat at 1,806, 139 um, beside the clock
pins on the south edge, where release 2.1's sits at 1,510, 854. The root
is placed beside the clock multiplexer, and placement puts the multiplexer
among the sinks that its net reaches before the tree: with 1,450 more
registers behind gates, the ungated ones left on that net lie to the south.
The memory clock chains start at the root, so the longest grew from 1,592
to 2,708 um (tile0), the memories' clocks came about 0.6 ns later, the
short chains took up to 14 pad buffers and the register delay 18 buffers
instead of 13; the routed leads then fell up to 0.66 ns below the tree's
own figures. Trial C places the multiplexer at release 2.1's place before
the tree (``PNR_CLOCK_ROOT``, commit f8b0008): the chains are 1,290 to
1,641 um again, the pads 0 or 1 a memory (3 on line1 and line2), the
register delay 11 buffers, and the routed leads inside their windows at
both corners.

The read capture registers, a gate deeper than in release 2.1 (review
finding L2), kept their paths' slack: at global route of trial C the
classes that start at them are tile memory to solver +0.769 ns and tile
memory to sharpener +0.746 ns (release 2.1: +0.371 solver, +0.618), and the
memory read class +0.907 ns (+0.921).

Power of the taken layout, against the estimates
------------------------------------------------

The power check on trial C's routed layout, before the whole sign-off
(``--only power,slack,clocks,electrical``, 121 s)::

    PASS  power        3 of 3 items passed, 121 s
    figures: power_mw=50.835 period_ns=8 setup_slack_ns=0.7174 hold_slack_ns=0.10965

Against release 2.1, read from the two per-instance tables at one
clock-pin energy of 18.8 fJ an edge (``make power-table`` and ``make
fast-power-table``):

================================================  ===========  ===========  =========
group (mW)                                        estimate     release 2.1  release
                                                  (saving)                  2.2
================================================  ===========  ===========  =========
line buffer macros, the check's model (1 and 3)   5.28         13.246       7.977
line buffer macros, counted accesses              6.72         15.975       9.285
read capture registers' clock pins (2)            2.45         2.994        0.436
sharpener's pipeline registers' clock pins (4)    1.68         3.144        1.459
pan delay's start table's clock pins (6)          0.73         0.752        0.000
clock buffers (5)                                 about 1.4    6.866        4.698
new gates and their enable registers (cost)       0.15         0.195        0.315
logic and buffers outside the units (cost)        about 0.2    9.705        9.862
total                                             11.5 less    62.638       50.835
================================================  ===========  ===========  =========

Every measure saved what the specification expected, within 0.11 mW; the
clock buffers saved 0.8 mW more than the estimate, since whole leaves now
stop behind the gates and the tree needs two register delay buffers fewer.
The pan delay and tile memory macros are unchanged (5.06 and 9.43 mW).

The tree's own power
--------------------

The clock tree of trial C, from the sign-off's per-instance table, against
release 2.1's:

================================  ==================  ==================
part                              release 2.1         release 2.2
================================  ==================  ==================
leaf buffers                      857, 4.67 mW        861, 3.12 mW
inner buffers                     208, 2.19 mW        234, 1.57 mW
memory clock chains and pads      66, 1.00 mW         67, 1.02 mW
register delay under the root     13, 0.31 mW         11, 0.24 mW
================================  ==================  ==================

The leaves are most of it, and each drives at most 8 sinks, the kit's
fanout limit, so fewer levels or buffers would need larger clusters that
the limit forbids; behind the new gates they now stop with their
registers. The memory chains and the register delay set the memory leads,
which have 0.04 to 0.09 ns to spare at the 512x64 group. The tree was
therefore built as release 2.1's, and the one change its report called for,
the root's place, went in for the leads. Each new gate sits in its unit's
region (region check, 0 failures), with its leaves around it.

Release 2.1 against release 2.2
-------------------------------

Release 2.1 from this run's rebuild (power) and run 19 (the rest); release
2.2 from this run's whole sign-off of trial C.

=======================================  =====================  =====================
figure                                   release 2.1            release 2.2
=======================================  =====================  =====================
power at the 125 MHz workload            62.64 mW               50.84 mW (-18.8%)
memories, the check's model              27.73 mW               22.46 mW
memories, counted accesses times         31.45 mW               24.76 mW
Liberty energies
memory accesses a clock (line buffer,    2.956 (1.709, 0.427,   2.243 (0.997, 0.427,
pan delay, tile memory)                  0.819)                 0.819)
clock (check's figure)                   8.37 mW                6.22 mW
clock buffers (per-instance table)       6.87 mW, 1,065 cells   4.70 mW, 1,095 cells
sequential (check's figure)              17.20 mW               12.58 mW
register clock pins (18.8 fJ an edge)    13.01 mW               8.23 mW
registers clocked on every edge          2,318 (10.65 mW of     868 (3.98 mW)
                                         clock pins)
combinational (check's figure)           9.34 mW                9.57 mW
leakage                                  0.016 mW               0.016 mW
clock gates, mean open share             49, 19.8%              67, 20.9%
registers behind a gate                  2,718 of 5,036         4,184 of 5,052
setup, func, slow / typ / fast           +0.659 / +1.678 /      +0.717 / +1.555 /
                                         +2.048 ns              +2.000 ns
hold, func, fast / slow                  +0.115 / +0.346 ns     +0.110 / +0.363 ns
setup, shift, slow; hold, shift, fast    +25.880; +0.115 ns     +23.722; +0.110 ns
worst class at slow (func)               tile memory to solver  ports (``scan_in`` into
                                         +0.659                 a solver register)
                                                                +0.717
memory lead, slow (least, 1024x64 /      1.167 / 1.056 ns       1.088 / 0.894 ns
512x64)
memory lead, fast (least, 1024x64 /      0.522 / 0.485 ns       0.477 / 0.391 ns
512x64)
insertion delay, func, slow (min /       3.108 / 3.210 /        3.095 / 3.240 /
mean / max)                              3.320 ns               3.346 ns
port register skew                       0.111 ns               0.123 ns
synthesized cells                        37,145                 37,618
placed cells, cell area                  45,229; 699,007 um2    46,128; 707,605 um2
utilization, routed                      64.4%                  64.6%
wire length                              3.21 m                 3.31 m
global-route overflow at the end         0                      0
static IR drop, worst rail               0.088% (1.06 mV)       0.063% (0.76 mV)
DRC markers                              0                      0
=======================================  =====================  =====================

By unit, from the two per-instance tables (logic and repair buffers carry
no unit name in the flat netlist and are counted with the output registers;
the clock buffers are a row of their own):

=================================  ===========  ===========  ==========
unit (mW)                          release 2.1  release 2.2  change
=================================  ===========  ===========  ==========
infill (with the line buffer)      16.910       10.934       -5.976
statistics                         0.062        0.066        +0.004
pan delay                          8.111        6.380        -1.731
tile memory                        11.103       10.509       -0.594
solver                             2.948        2.951        +0.003
sharpener                          4.292        2.810        -1.482
decoder and sequencer              2.027        2.014        -0.013
output registers, logic, buffers   10.320       10.474       +0.154
clock buffers                      6.865        4.698        -2.167
total                              62.638       50.835       -11.803
=================================  ===========  ===========  ==========

Release 2.2 draws 11.8 mW less than release 2.1 for 8,598 um2 more cell area
(1.2%: the gates, the read flags and selects, and 30 more clock buffers) and
0.10 m more wire, most of it the incoming row's bits reaching two or three
line memories. The memories take 5.27 mW less in the check and 6.69 mW
less as counted accesses, the register clock pins 4.78 mW less, the clock
buffers 2.17 mW less. The static drop falls with the current. Setup is 0.06
ns better at slow; the thinnest lead is the 512x64 group's, 0.09 ns over its
window at slow and 0.04 ns at fast.

The whole sign-off
------------------

``signoff run signoff/dmsc_lowpower.toml -j 10 --record`` on trial C
(40 minutes; DRC took 31 of them)::

    PASS  gatesim      18 of 18 items passed, 439 s
    PASS  power        3 of 3 items passed, 488 s
    PASS  mutants      2 of 2 items passed, 532 s
    PASS  routing      6 of 6 items passed, 543 s
    PASS  ir           2 of 2 items passed, 614 s
    PASS  rtl          7 of 7 items passed, 652 s
        note: not a full proof: 552 of 18115 compare points rest on 20000 random cycles (...)
    PASS  lvs          11 of 11 items passed, 754 s
    PASS  drc          3 of 3 items passed, 1879 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=7.0761e+05 wire_length_um=3.3144e+06 power_mw=50.835 period_ns=8 setup_slack_ns=0.7174 hold_slack_ns=0.10965 ...
    SIGNOFF PASS dmsc_lowpower: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals include ``power_mw`` at most 56.3. The project's own checks on
the same layout (``make lowpower-own-checks``) passed: floorplan (0
failures), abstract (die, 152 pins with layers and positions and 467 feed
points as release 2.0's), region loads (0 failures), clock report (every
memory leads its driving registers, leads as in the table), scan shift (8
chains of 631 and 632 flops flushed), four-state reset (FOUR-STATE PASS)
and the sky130 netlist bench (nine runs). ``make views`` built release 2.2's
views and its check passed (``views check: PASS``; worst timing-model
differences to the flat block 5.4 ps).

The worst setup endpoint of each class at slow, functional mode
(``scripts/flow_classes.py --signoff``):

===========================================  ==========
class                                        worst (ns)
===========================================  ==========
ports                                        +0.717
pan delay control                            +0.773
long flow, tile memory to solver             +0.825
memory writes                                +0.946
memory read                                  +0.981
long flow, tile memory to sharpener          +1.014
infill                                       +1.016
solver                                       +1.019
memory enables and addresses                 +1.031
long flow, pan delay to sharpener            +1.143
sharpener                                    +1.620
===========================================  ==========

Not run here: the release bars, which run 21 runs on a clean checkout with
the other releases.
