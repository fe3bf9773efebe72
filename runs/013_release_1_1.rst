Run 13: the release 1.1 candidate on one commit
===============================================

Run 13 is ``make signoff`` on a clean checkout of commit 9539cd7, with
``build/`` empty, then ``make views`` and ``signoff run
signoff/dmsc_eco1.toml --release`` on the same commit in clean checkouts of
their own. ``make signoff`` took 62 minutes: it rebuilt release 1.0 to GDS,
then the release 1.1 ECO on it, ran the project's own checks on both, and
then both sign-off configurations side by side.

The project's own checks
------------------------

Release 1.0's layout, then the ECO's::

    scan: 5031 scan flops, chains of [628, 629, 629, 629, 629, 629, 629, 629], 1 plain flops
    scan shift: PASS, 8 chains flushed in 2 s of simulation
    FOUR-STATE PASS
    (sky130 netlist bench: workload, config, lines, blanking, periods, edges, resets, tall PASS)

    eco cones: PASS, 22 registers, 18210 cells in their fan-in, all as released
    scan: 5036 scan flops, chains of [630, 630, 630, 630, 629, 629, 629, 629], 1 plain flops
    scan shift: PASS, 8 chains flushed in 2 s of simulation
    FOUR-STATE PASS
    (patched sky130 netlist bench: the same eight runs and colour, PASS)

The floorplan and feed-point checks and ``cmp`` of the ECO's frozen table
with the committed one passed. The clock report of the ECO's layout, on the
flow's extraction::

    mode   corner registers insertion min   mean    max   skew
    func   slow        5037         3.085  3.221  3.376  0.291
    func   fast        5037         1.426  1.480  1.539  0.113

against 3.082 to 3.375 ns and a skew of 0.293 ns for release 1.0. Every
memory clock leads its registers, by at least 0.833 ns at the slow corner
and 0.407 ns at the fast one.

The two sign-offs
-----------------

::

    SIGNOFF PASS dmsc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN dmsc_eco1 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults

Release 1.0's figures equal those of ``runs/signoff.csv`` (its record check
passed), and so do the ECO's. In the ECO's configuration the equivalence
check left 18 registers undecided, where run 12, run alone, left 6::

    error registers: 18 of 5037 registers' next states are undecided:
    u_solver.g_lane[0].u_lane.high_part[10] ... (high_part[5] to [21], low_part[21])

The check's last proof step ran for ten minutes in run 13 and wrote no
answer, while in run 12 it ended after eight with six points left: beside
release 1.0's sign-off it reached its time-out. Commit 6c7d996 gives the
ECO's configuration twice the time-outs (``patience = 2``).

The views and the release bars
------------------------------

``make views`` built release 1.1's views from the ECO's database and its
check passed: the abstract, both netlists, parasitics at the three corners,
and the six SDCs, each read on its corner's netlist and parasitics (func at
slow: setup 1.298 ns, hold 0.375 ns; func at fast: hold 0.119 ns; port
slacks within 0.42 ps of the committed constraints), and the three Liberty
models within 5.5 ps of the flat block::

    views check: PASS

``signoff run signoff/dmsc_eco1.toml --release`` ran 29 minutes. Every
check passed but equivalence (18 undecided again, as the release bars allow
nothing open)::

    SIGNOFF FAIL dmsc_eco1 (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults

Its DRC ran without the kit's extra rules, which the release bars leave out
above 10,000 cells; run 12 ran them on the same layout and passed.

After run 13
------------

A third resynthesis was tried in a scratch folder: release 1.0's operator
choices, with the entries of lane 0's two multipliers, which synthesis had
keyed anew in the patched RTL, carried over so that all 150 operators were
built as in release 1.0. The sign-off's equivalence check then left 8
registers undecided: the operators follow release 1.0, but the mapping to
cells is drawn anew all the same. That draw is not changed further, since
picking one that the proof happens to decide would be a sweep.

The proof itself is what stops: it ends at a fixed conflict limit on two
forms of a 17 x 8 multiplier that the RTL does not change. ``make
eco-prove`` (commit abbbaa4) now cuts the 48 partial-product registers of
lane 0 at registers, macros and ports in both the ECO's netlist and the
resynthesized one, and has ABC's iprove decide the miter of the two cones::

    eco prove: PASS, next states proved equal: 48 registers, 1625 synthesized and 1852 layout cells, 273 cut inputs

in 107 s on run 13's layout. It fails on a copy of the ECO's netlist with
one ``nand2`` of that cone made a ``nor2`` (satisfiable, in under a second),
and on a 5 s time-out. The pending row is now a ``tool:`` row with this
proof standing in, and release 1.1 stays not signed off until the sign-off
decides it.
