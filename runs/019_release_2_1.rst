Run 19: release 2.1, four releases signed off side by side
===========================================================

Run 19 is ``make signoff`` on a clean checkout of commit ccc60d1, beside
the locked limits, with an empty build folder, followed by ``signoff run
signoff/dmsc_fast.toml --release`` and ``make views`` on the same checkout.
CI (``.ci/run``, with an empty HOME) ran on a second clean checkout of the
same commit at the same time.

``make signoff`` (67 minutes) rebuilt release 1.0's layout, the release 1.1
ECO on it, and release 2.0's and release 2.1's own layouts, ran the
project's own checks on each, compared the signed-off layouts with their
checksums and ran the four sign-offs side by side, four cores each::

    build/pnr/2_floorplan.def: OK
    build/pnr/final.def: OK
    build/eco1/pnr/final.def: OK
    build/compact/pnr/final.def: OK
    SIGNOFF PASS dmsc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN dmsc_eco1 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dmsc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dmsc_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

Releases 1.0, 2.0 and 2.1 passed their record checks against
``runs/signoff.csv``. Release 1.1 is open on its one listed item only, the
``tool:`` row of the equivalence check, tried again here with the same 6 of
5,037 registers undecided. Release 2.1's final DEF is the one of run 18
(the same checksum), and its own checks passed: floorplan, abstract (die,
152 pins and 467 feed points as in release 2.0), region loads, clock report,
scan shift through the eight chains and the four-state reset.

``signoff run signoff/dmsc_fast.toml --release`` (15 minutes) gave::

    SIGNOFF PASS dmsc_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

with nothing open. Its DRC ran without the kit's extra rules, which a
release of over 10,000 cells leaves out (the whole sign-off above ran them,
and passed), and checked no density. ``make views`` built release 2.1's
views at 8.0 ns and its check passed::

    liberty slow_1p08V_125C: PASS reads, 150 signal ports, worst differences to the flat block: setup +0.7 ps (scan_in[5]), hold +0.8 ps (scan_in[2]), clock-to-output max -6.2 ps (scan_out[3]), clock-to-output min +0.9 ps (scan_out[3])
    views check: PASS

A second ``make views``, which the run's script started after the release
bars, emptied that views folder before it was stopped, so the views were
built once more and checked again (views check: PASS). The sky130 netlist bench of
release 2.1 is not among ``make signoff``'s own checks at ccc60d1, so it was
run by hand on the same checkout (``make fast-bench-sky130``: all nine runs pass, 2.0 pixels a clock, K =
58); commit
92dd182 adds it to them.

CI passed in 6 minutes 36 seconds, with release 2.1's lock and design
checks, its layout through global placement with the floorplan and abstract
checks, and its early sign-off.

Release 2.0 against release 2.1
-------------------------------

Both from this run, each at its own grade's clock and workload (the bench's
workload run at 9.8 and 8.0 ns).

=======================================  =====================  =====================
figure                                   release 2.0            release 2.1
=======================================  =====================  =====================
clk_pix period                           9.8 ns                 8.0 ns
setup, func, slow / typ / fast           +1.429 / +3.335 /      +0.659 / +1.678 /
                                         +3.758 ns              +2.048 ns
hold, func, fast / slow                  +0.114 / +0.338 ns     +0.115 / +0.346 ns
setup, shift, slow; hold, shift, fast    +28.764; +0.114 ns     +25.880; +0.115 ns
worst class at slow (func)               infill +1.429          tile memory to solver
                                                                +0.659
memory read, worst                       +1.640 ns              +0.991 ns
memory enables and addresses, worst      +1.568 ns              +1.015 ns
memory writes, worst                     +1.497 ns              +1.150 ns
solver, worst                            +1.464 ns              +0.680 ns
memory lead, slow (least, 1024x64 /      1.152 / 1.165 ns       1.167 / 1.056 ns
512x64)
memory lead, fast (least, 1024x64 /      0.518 / 0.541 ns       0.522 / 0.485 ns
512x64)
insertion delay, func, slow (min /       3.014 / 3.136 /        3.108 / 3.210 /
mean / max)                              3.298 ns               3.320 ns
insertion delay, func, fast (min /       1.370 / 1.421 /        1.407 / 1.454 /
mean / max)                              1.500 ns               1.521 ns
port register skew                       0.152 ns               0.111 ns
synthesized cells                        35,358                 37,145
placed cells, cell area                  43,260; 680,231 um2    45,229; 699,007 um2
utilization, routed                      64.0%                  64.4%
wire length                              3.13 m                 3.21 m
global-route overflow at the end         0                      0
power at the workload                    50.47 mW               62.64 mW
static IR drop, worst rail               0.090% (1.08 mV)       0.088% (1.06 mV)
DRC markers                              0                      0
=======================================  =====================  =====================

Release 2.1 needs 1,787 more synthesized cells (5%) and 18,776 um2 more cell
area (2.8%) than release 2.0: synthesis draws the solver's and the infill's
paths for speed, and the layout adds a buffer at every output and the
stronger reset drivers. Power rose by 24%, almost as the frequency (22.5%):
the memories took 27.7 mW against 22.6 and the clock tree 8.4 mW against
6.5. The static drop fell slightly, since the extra current spreads over the
same feed points and the new cells sit in the bands. The memory leads stay
inside their windows at both corners; the 512x64 group leads by 0.1 ns less
at slow than in release 2.0, as set.
