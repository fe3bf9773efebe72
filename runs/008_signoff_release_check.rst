Run 8: whole sign-off in the project's own place
================================================

Run 7 had been made in a scratch checkout with no locked limits beside it, so
its lock check was not applicable. Run 8 repeats ``make signoff`` on a clean
checkout of commit 10856e5 placed beside the locked limits, with the record
of run 7 committed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 137 s
    PASS  drc          3 of 3 items passed, 1930 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dmsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout and every figure equal run 7's (setup +0.707 ns, hold +0.111 ns,
51.5 mW, 0.86 mV of drop, 0 DRC markers), since the flow repeats exactly at
a fixed thread count. The own checks passed as in run 7.
