Run 11: release 1.0
===================

Release 1.0 is commit 9a66fa7. On a clean checkout of it, beside the locked
limits, three runs were made one after the other: ``make signoff``, then
``signoff run signoff/dmsc.toml --release``, then ``make views``.

``make signoff`` rebuilt everything from synthesis to GDS (about 3 minutes),
ran the project's own checks and then the whole sign-off, in 49 minutes::

    floorplan: utilization 53.03% (target 53.0%), core aspect 1.599
    check_floorplan: 0 failures
    every memory clock leads its driving registers
      SCAN PASS
    FOUR-STATE PASS
    test=tall            PASS    16.6 s          (sky130 netlist, all eight runs)
    PASS  drc          3 of 3 items passed, 2498 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dmsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The feed points matched the committed ones. Every figure of the sign-off
equals run 10's but the RTL simulation time, since the layout is rebuilt
exactly at a fixed thread count, so the record check passed against
``runs/signoff.csv``.

``signoff run signoff/dmsc.toml --release`` then ran every check again with
the release bars, with nothing on the pending list, in 20 minutes. At a
release of over 10,000 cells the DRC leaves out the kit's extra rules, which
the run of ``make signoff`` had included::

    PASS  drc          3 of 3 items passed, 1165 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dmsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make views`` built every hand-off view in 3 minutes, and its check
passed::

    parasitics: PASS slow_1p08V_125C 456.5 pF (1.120), typ_1p20V_25C 407.6 pF (1.000), fast_1p32V_m40C 358.7 pF (0.880)
    sdc func: PASS reads clean on the netlist and slow_1p08V_125C SPEF, worst setup 1.301 ns, hold 0.373 ns
    sdc shift: PASS reads clean on the netlist and slow_1p08V_125C SPEF, worst setup 28.806 ns, hold 0.373 ns
    liberty slow_1p08V_125C: PASS reads, 150 signal ports, worst differences to the flat block:
      setup -0.7 ps, hold +1.1 ps, clock-to-output max -5.5 ps, min -1.4 ps
    views check: PASS

The check had been seen to fail on a copy of the views with a moved pin, a
missing corner, a corner overwritten by another and an SDC that names an
unknown port (commit cdcacc4).

Not checked in these runs: the DRC deck's density rules (the run notes
"density was not checked"), the memories' insides (black boxes to DRC and
LVS) and flat timing inside a chip.
