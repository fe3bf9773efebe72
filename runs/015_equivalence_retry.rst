Run 15: the equivalence item of release 1.1 tried again
=======================================================

Run 15 is one sign-off check, run again on run 14's clean checkout of
commit 6c7d996 and its build, without rebuilding anything::

    signoff run signoff/dmsc_eco1.toml --only equiv --out build/signoff/retry_equiv_s5

It was run because the sign-off's notes on closing were corrected after
run 14, with the advice to try every ``tool:`` row again. The sign-off
command reported version 1.6d, the same as in run 14. The check took 11
minutes and left the same six registers undecided as runs 12 and 14::

    OPEN  equiv        5 of 6 items passed, 672 s
            error registers: 6 of 5037 registers' next states are undecided:
            u_solver.g_lane[0].u_lane.high_part[10] ... [15]
            note: compared only with scan_en = 0, scan_mode = 0
    SIGNOFF PARTIAL dmsc_eco1 (not signed off): 0 passed; open: equiv

The check ended within its time-outs, so its proof stopped at its conflict
limit, as in runs 12 and 14. The ``tool:`` row in ``signoff/pending``
stays, and release 1.1 is still not signed off. No other check was run, and
no other figure of run 14 changes.
