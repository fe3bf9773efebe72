Run 7: whole sign-off passes
============================

``make signoff`` and then ``signoff run signoff/dmsc.toml --record`` on a
clean checkout of commit 6d7800d, after the port buffer names lost their
brackets (run 6). The checkout lay outside the folder that holds the locked
limits, so the lock check had nothing to compare (N/A); CI compares it on
every landing. Every other check passed::

    PASS  slack        42 of 42 items passed, 204 s
    PASS  power        3 of 3 items passed, 735 s
    PASS  ir           2 of 2 items passed, 911 s
    PASS  lvs          11 of 11 items passed, 1085 s
    PASS  drc          3 of 3 items passed, 2380 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmsc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

=================================  ===========================  ===========================
figure                             run 6 (3e51519)              run 7 (6d7800d)
=================================  ===========================  ===========================
parasitics                         262 port nets without        every loaded net
setup slack, func, slow            +0.707 ns                    +0.707 ns
hold slack, worst (fast)           +0.049 ns                    +0.111 ns
power, workload run                not run                      51.5 mW (22.6 mW macros,
                                                                7.2 mW clock)
static drop, worst rail            not run                      0.86 mV (0.07%)
DRC markers                        0                            0
=================================  ===========================  ===========================

The drop is small because each rail is fed at 270 to 290 points, one where
each chip rail crosses a TopMetal1 strap of its net, and the straps stand
100 um apart; the specification allows 3% (36 mV). The power comes from the
workload bench run on the routed netlist at 9.8 ns with extracted
parasitics, without glitches.

The own checks of the same run: floorplan check 0 failures, feed points equal
to the committed ones, every memory clock ahead of its registers by at least
0.979 ns (slow) and 0.424 ns (fast), register skew 0.277 ns (slow) and 0.107
ns (fast) with insertion 3.25 to 3.53 ns (slow), scan shift through all eight
chains (628 and 629 flops), the four-state reset run without an unknown, and
the sky130 netlist passing all eight bench runs at K = 58.
