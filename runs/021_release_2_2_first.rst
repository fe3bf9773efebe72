Run 21: release 2.2 from a clean checkout, five sign-offs side by side
========================================================================

Run 21 took a clean checkout of commit 66df8e1 (release 2.2 with run 20's
records) beside the lock, with ``build/`` a link to an empty folder, and ran
``make signoff``, then ``signoff run signoff/dmsc_lowpower.toml --release``
on the same build. CI (``.ci/run`` with an empty ``HOME``) ran on another
clean checkout of the same commit.

``make signoff``, 78 minutes
----------------------------

The layouts rebuilt as signed off::

    build/pnr/2_floorplan.def: OK
    build/pnr/final.def: OK
    build/eco1/pnr/final.def: OK
    build/compact/pnr/final.def: OK
    build/fast/pnr/final.def: OK

and release 2.2's final DEF equals run 20's (sha256 fd194972...). The
project's own checks passed on all five layouts (floorplan, feed points,
abstract for 2.1 and 2.2, region loads, clock report, scan shift,
four-state reset, sky130 netlist benches). The five sign-offs then ran side
by side at three cores each:

==================  ===================================================
configuration       result
==================  ===================================================
``dmsc``            SIGNOFF PASS, record 16 of 16 (setup +1.301 ns,
                    hold +0.116 ns, 50.67 mW at 9.8 ns)
``dmsc_compact``    SIGNOFF PASS, record 16 of 16 (+1.429, +0.114 ns,
                    50.47 mW)
``dmsc_fast``       SIGNOFF PASS, record 16 of 16 (+0.659, +0.115 ns,
                    62.64 mW at 8.0 ns)
``dmsc_lowpower``   SIGNOFF PASS, record 16 of 16 (+0.717, +0.110 ns,
                    50.84 mW at 8.0 ns)
``dmsc_eco1``       no verdict: killed by the kernel for want of memory
==================  ===================================================

Release 1.1's run had passed every check it reached but its one listed
item, the ``tool:`` equivalence row, tried again as the sign-off's notes
ask, with the same result as before::

    OPEN  equiv        5 of 6 items passed, 918 s
        error registers: 6 of 5037 registers' next states are undecided: u_solver.g_lane[0].u_lane.high_part[10], ...

and its RTL check had passed, when the kernel killed its process (6.2 GB)
with the machine's 47 GB taken by the five runs::

    Out of memory: Killed process 2222 (python3) total-vm:10656596kB, anon-rss:6180928kB, ...

Its DRC, gate-level simulation, mutants and IR drop had not ended, so
``make signoff`` failed. Commit 9f417f4 runs the five sign-offs four at a
time at four cores each, as run 19's four ran, and run 22 repeats the whole
of ``make signoff`` from a clean checkout of that commit.

Release bars of release 2.2, 16 minutes
---------------------------------------

``signoff run signoff/dmsc_lowpower.toml --release -j 6`` on run 21's
build::

    PASS  drc          3 of 3 items passed, 952 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dmsc_lowpower: 30 passed; not applicable: frozen, rebuilt, levels, faults

with nothing open. The DRC of the release bars leaves out the kit's extra
rules on a release of this size; the whole sign-off above ran them and
passed.

CI
--

``.ci/run`` with an empty ``HOME`` passed on a clean checkout of 66df8e1 in
7.8 minutes, beside the start of ``make signoff``; it ran release 2.2's lock
and design checks, its layout through global placement with the floorplan
and abstract checks (``abstract check: PASS``) and its early sign-off.
