Run 14: release 1.1 with the cone proof standing in
===================================================

Run 14 is ``make signoff``, then ``make views``, then ``signoff run
signoff/dmsc_eco1.toml --release``, on one clean checkout of commit 6c7d996
with ``build/`` empty. Against run 13's commit it adds ``make eco-prove`` to
the ECO's own checks, gives the ECO's sign-off twice the time-outs, and
lists the equivalence item as a limit of the sign-off (a ``tool:`` row).
The ECO's DEF came out byte for byte as in run 13.

``make signoff`` took 59 minutes. The own checks passed on both layouts as
in run 13 (scan shift through all eight chains, four-state reset, clock
report, floorplan, feed points, both sky130 netlist benches, the ECO's
frozen table), and the ECO's two cone checks::

    eco cones: PASS, 48 registers, 46473 cells in their fan-in, all as released
    eco prove: PASS, next states proved equal: 48 registers, 1625 synthesized and 1852 layout cells, 273 cut inputs

The sign-offs::

    SIGNOFF PASS dmsc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OPEN  equiv        5 of 6 items passed, 993 s
            error registers: 6 of 5037 registers' next states are undecided:
            u_solver.g_lane[0].u_lane.high_part[10] ... [15]
    SIGNOFF OPEN dmsc_eco1 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults

With twice the time-outs the check's last proof step ended (after 13
minutes) and left the same six registers as run 12. Both record checks
passed, so release 1.0's and release 1.1's figures equal those of
``runs/signoff.csv``; the ECO's frozen check passed with its 181 removed
cells and 5 new clock sinks listed, and its goals with 361 cells added, 181
removed, none moved or resized, and 970 nets rerouted.

``make views`` took 6 minutes, reusing the build, and its check passed with
the same figures as run 13 (18 views; func at slow: setup 1.298 ns, hold
0.375 ns; at fast: hold 0.119 ns; Liberty models within 5.5 ps of the flat
block)::

    views check: PASS

The release bars
----------------

``signoff run signoff/dmsc_eco1.toml --release`` took 20 minutes. The
release bars allow nothing open, so the equivalence item fails there; every
other check passed, the lock and the record included::

    ERROR equiv        5 of 6 items passed, 1086 s
            error registers: 6 of 5037 registers' next states are undecided: ...
    PASS  drc          3 of 3 items passed, 1125 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF FAIL dmsc_eco1 (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults

The kit's extra DRC rules ran on the same layout in run 12 and passed.
Release 1.1 is therefore not signed off: the cone proof stands in for the
six registers, but only SIGNOFF PASS signs a release off.
