Run 18: release 2.1, where release 2.0 stands at 8.0 ns and the layouts tried
===============================================================================

Run 18 prepared release 2.1, the 125 MHz grade (*DMSC specification*,
section "Release 2.1: the 125 MHz grade"), in the working tree of commits
11457e9 to f86bb7c, with 8 threads a layout run. It measured where release
2.0's design stands at 8.0 ns, ran the sign-off's equivalence and RTL checks
on the first 8.0 ns netlists, tried seven layouts on release 2.0's floorplan
and ended with the whole sign-off of the one taken.

Release 2.0's sources at 8.0 ns
-------------------------------

Release 1.1's patched sources were synthesized for 8.0 ns (37,155 cells, 5%
more than the 35,358 at 9.8 ns) and laid out with release 2.0's settings,
its lead aims of 1.15 and 0.50 ns included (``make fast-base-global-route``,
then to a routed layout). The first pass timed ``scan_en`` at the pixel
clock and found its paths into the tile memories' ``A_MEN`` worst (-0.84 ns
after the tree, -0.477 ns at global route, from ``scan_en`` to tile0's
``A_MEN``). The sign-off never times that path at the pixel clock, so the layout now
leaves ``scan_en``'s setup at the pixel clock out (``PNR_SCAN_EN_HOLD_ONLY``)
and keeps its hold. The second pass, which replaced the first one's logs,
gave +0.733 ns at global route with no overflow, and the sign-off's timer
(``signoff run signoff/dmsc_fast.toml --only slack,clocks`` on that routed
layout) gave::

    PASS  slack        42 of 42 items passed, 65 s
    PASS  clocks       10 of 10 items passed, 120 s
    figures: period_ns=8 setup_slack_ns=0.90591 hold_slack_ns=0.11784

The specification's class table comes from this run. Every class meets 8.0
ns by 0.9 ns or more at sign-off; the memory read has +0.951 ns (pan2, its
register clocked 1.21 ns after the memory, a 7.69 ns derated access) and
the memory inputs +1.138 ns (pan0's ``A_DIN``) and more. So no report shows
a path whose logic misses, and no RTL was changed: release 2.1's patch set
only sets the pixel clock of its design description. This layout was
routed to read it with the sign-off's timer, before the equivalence checks
below; no layout of release 2.1's own settings was routed before them.

Equivalence on the first 8.0 ns netlists
----------------------------------------

The sign-off's equivalence and RTL checks ran on the floorplan's netlist
(the synthesized one with its scan flops) and on the placed netlist of
release 2.1's first layout, before any detailed route of it::

    PASS  equiv        6 of 6 items passed, 11 s
    PASS  rtl          7 of 7 items passed, 387 s
        note: not a full proof: 546 of 18067 compare points rest on 20000 random cycles (u_infill.u_lower_site.gradient_clear[3], ...)

(the same for the placed netlist, 13 s and 386 s). Release 2.0's netlist
leaves 277 points to random cycles; of the 546 here, 209 are partial-product
registers of the solver lanes, which synthesis drew anew for 8.0 ns (172 in
2.0). The project's own equivalence proof (``make equiv`` with release
2.1's design, on the placed netlist, 37 s) then proved the whole netlist
equal to the RTL, so the lanes keep their new structure.

Layouts tried
-------------

All seven are release 2.1's netlist on release 2.0's floorplan at 8.0 ns, with
``scan_en``'s setup at the pixel clock left out. Setup is the worst at slow
at the end of global route (the bar is +0.3 ns), overflow the congestion
table's total there (gcell edges over their adjusted capacity), and the
leads the tree's own figures on placement wires.

=====  ===============================  ==========  ===========  ===================================
trial  change                           setup (ns)  overflow     outcome
=====  ===============================  ==========  ===========  ===================================
1      pins by the pin placer, as in    +0.677      1 edge       the pin placer follows the netlist:
       2.0's flow; aims 1.25/0.55 and                            138 pins off 2.0's places (abstract
       1.00/0.45 ns                                              check); the fast aims bound, slow
                                                                 leads 1.34 to 1.68 ns
2      fast aims 0.50 and 0.40 ns       +0.683      0            pins still off 2.0's places
3      each pin placed where 2.0's      +0.488      1 edge       Metal2 one track over below tile1
       layout has it; aims of trial 1                            (the tree's and repair buffers)
4      aims of trial 2                  +0.755      0            whole sign-off: every check it ran
                                                                 passed (DRC was stopped
                                                                 unfinished); views check failed on
                                                                 ``scan_out[3]``'s typical model
                                                                 (10.3 ps off, 10 ps allowed)
5      a buffer beside every output     +0.606      0            views check passed (5.7 ps at
       pin                                                       most); sign-off's electrical check
                                                                 failed: 17 reset pins over the slew
                                                                 limit, 2 drivers over fanout
6      slew, load and fanout repaired   +0.654      0            sign-off's electrical check failed:
       after each setup repair, setup                            5 reset pins over the slew limit
       then taken back by sizing alone                           (2.564 ns against 2.507)
7      every single-strength driver of  +0.371      0            taken; whole sign-off PASS
       a reset pin made double
=====  ===============================  ==========  ===========  ===================================

Trial 1 showed that release 2.0's pin step can't serve 2.1: the router's pin
placer puts each pin where the netlist pulls it within its edge span, and
the 8.0 ns netlist pulled 138 of 150 elsewhere. From trial 3 on, each pin is
placed by command at its place in release 2.0's final DEF
(``flow/fast_pins.tcl``, generated by ``scripts/pin_places.py``), and
``make fast-abstract-check`` compares die, pins and feed points with 2.0's:

    abstract check: PASS: die, 152 pins with layers and positions, and 467 feed points as in the reference

Seen to fail once, on a copy of 2.1's final DEF with ``m_axis_tdata[43]``
moved by 0.42 um::

    pin m_axis_tdata[43] differs: ... + AT ( 2747640 1164660 ) N ; against ... + AT ( 2747640 1164240 ) N ;
    abstract check: FAIL: 1 differences from build/compact/pnr/final.def

Trials 1 and 3 raised the fast aims by 0.05 ns, which bind the register
delay; with release 2.0's pins fixed (trial 3) that left one Metal2 edge a
track over at global route, below tile1, and setup at +0.488 ns, so the
lower fast aims stay.

Trial 4's views failed on one arc. ``scan_out[3]`` was driven straight by a
repair buffer far from its pin, at the end of a long wire from pan0's read
register, and the typical corner's timing model read its clock to output
10.3 ps early, at max and at min. The layout already gives a buffer beside
the pin to every output whose net also feeds logic; release 2.1 gives one
to every output (``PNR_BUFFER_EVERY_OUTPUT``), and trial 5's views check
passed with 5.7 ps at most. Releases 1.0 and 2.0 keep their setting.

Trial 5's sign-off failed the electrical check::

    fail slew/func/slow_1p08V_125C: 17 pins over; worst u_stats.st_macro[1]$_DFF_P_/RESET_B 3.281 ns (at most 2.507), ...
    fail fanout/shift/slow_1p08V_125C: 2 pins over; worst rebuffer5692/Y 12 (at most 8), rebuffer12089/Y 9 (at most 8)

The flow's own final report showed 11 such fanout misses, all on rebuffer
cells of the setup repair after the tree and at global route; at 9.8 ns the
repair had never built them. Trial 6 runs the design repair again after each
setup repair and then repairs setup by sizing alone, which adds no buffers
(``PNR_REPAIR_DESIGN_AFTER_TIMING``). Its final report shows no slew,
capacitance or fanout miss, but the sign-off still read 5 reset pins of
tile0's and the solver's write registers over the slew limit by up to 2%.
They hang on trees of single-strength inverters that the repair builds into
the reset pins, on long nets whose capacitance the sign-off's extraction
reads higher than the flow's estimate. Wider repair margins (40% in place of
20%) took setup at global route to +0.354 ns with two edges over, so trial 7
instead makes every single-strength driver of a reset pin double, after each
design repair. Two steps between trials 5 and 6 were judged at
global route and not taken. The design repair after both setup repairs,
without taking setup back, left +0.358 ns and one Metal2 edge over, in the
solver's part of free slot B M. The design repair after the tree's setup
repair alone gave +0.519 ns, the same edge over and 8 fanout misses from the
global route's repair. On that second step a lower placement density (0.55
and 0.5 against 0.6) left two edges over and none, but cost 4% and 9% more
global-route demand and setup (+0.519 and +0.421 ns), so the density stays.

The taken layout (trial 7)
--------------------------

Trial 7 is the layout taken: 845 reset drivers were made double after the
tree and 37 more at global route. At global route: +0.371
ns at slow, no gcell edge over capacity at the end, no slew, capacitance or
fanout miss in the flow's final report, and detailed routing ended with 0
violations. The project's own checks (``make fast-own-checks``) passed::

    check_floorplan: 0 failures
    abstract check: PASS: die, 152 pins with layers and positions, and 467 feed points as in the reference
    region_load: 0 failures
    scan shift: PASS, 8 chains flushed in 2 s of simulation
    FOUR-STATE PASS

Each unit's cells lie in its region as for release 2.0 (solver 99.6%,
sharpener 97.0%, infill 98.7%, pan delay control 95.5%, decoder and tile
memory control 100%; the statistics, 58.8% in band S, are not judged, as in
2.0). The clock report's leads at both corners:

=====================  ===============  ===============
macro group            slow lead (ns)   fast lead (ns)
=====================  ===============  ===============
limit                  0.80             0.35
1024x64                1.17 to 1.32     0.52 to 0.59
512x64                 1.06 to 1.15     0.49 to 0.53
=====================  ===============  ===============

``make fast-bench-sky130`` synthesized the sky130 reference at 8.0 ns
(40,755 instances, no unmapped cells) and passed all nine runs at K = 58 and
2.0 pixels a clock. ``make views`` built release 2.1's views and its check
passed (timing models within 6.2 ps of the flat block).

The whole sign-off of release 2.1 (``signoff run signoff/dmsc_fast.toml
--record``, 12 cores, 39 minutes)::

    PASS  drc          3 of 3 items passed, 2351 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=4.7471e+06 ... power_mw=62.638 period_ns=8 setup_slack_ns=0.65875 hold_slack_ns=0.11471 ...
    SIGNOFF PASS dmsc_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its RTL check left 549 of 18,067 compare points to random cycles on the
final netlist. The project's own proof (``make equiv`` on the final netlist,
with release 2.1's design) then proved it equal to the RTL in full, as it
had the placed netlist.
The worst setup endpoint of each class at slow, functional mode
(``scripts/flow_classes.py --signoff``):

===========================================  ==========
class                                        worst (ns)
===========================================  ==========
long flow, tile memory to solver             +0.659
solver                                       +0.680
infill                                       +0.784
long flow, tile memory to sharpener          +0.857
pan delay control                            +0.894
long flow, pan delay to sharpener            +0.948
memory read                                  +0.991
ports                                        +0.995
memory enables and addresses                 +1.015
memory writes                                +1.150
clock-gate enables                           +1.795
===========================================  ==========

The sign-off runs of trials 4, 5 and 6 were stopped once a check had
failed or the next trial was under way; their checks that ran are listed
above. Not run here: the release bars, which run 19 runs on a clean
checkout.
