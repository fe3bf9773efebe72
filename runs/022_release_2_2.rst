Run 22: the five releases from a clean checkout, four sign-offs at a time
==========================================================================

Run 22 took a clean checkout of commit 9f417f4, whose ``make signoff`` runs
the five sign-offs four at a time at four cores each (run 21 had lost
release 1.1's to the kernel's memory limit), with ``build/`` a link to an
empty folder, and ran ``make signoff`` (108 minutes) and ``make views``.
CI (``.ci/run`` with an empty ``HOME``) ran on another clean checkout of
the same commit.

Layouts and own checks
----------------------

Every layout rebuilt as signed off (``build/pnr/2_floorplan.def``,
``build/pnr/final.def``, ``build/eco1/pnr/final.def``,
``build/compact/pnr/final.def`` and ``build/fast/pnr/final.def``: OK), and
release 2.2's final DEF equals runs 20 and 21's (sha256 fd194972...). The
project's own checks passed on all five layouts.

Sign-offs
---------

==================  =============================================================
configuration       result
==================  =============================================================
``dmsc_lowpower``   SIGNOFF PASS, record 16 of 16 (setup +0.717 ns, hold +0.110
                    ns, 50.84 mW at 8.0 ns)
``dmsc``            SIGNOFF PASS, record 16 of 16 (+1.301, +0.116 ns)
``dmsc_eco1``       SIGNOFF OPEN on its one listed item, the ``tool:``
                    equivalence row, tried again: the same 6 of 5,037 registers
                    undecided; 30 checks passed, record 16 of 16
``dmsc_fast``       SIGNOFF PASS, record 16 of 16 (+0.659, +0.115 ns, 62.64 mW)
``dmsc_compact``    stopped by hand during its DRC; run alone on the same build
                    afterwards: SIGNOFF PASS, record 16 of 16 (+1.429 ns, 50.47 mW at 9.8 ns)
==================  =============================================================

With four sign-offs in their DRC at once, 16 of the kit's DRC decks ran
side by side beside the four sign-off processes (4.5 to 6.1 GB each), and
the machine had 0.4 GB left. Release 1.1's process was the largest, the one
the kernel had killed in run 21, so release 2.0's run, which had passed in
run 21, was stopped with its DRC processes; ``make signoff`` then started
release 2.1's in its place. Free memory stayed at 9 to 15 GB from then on.
Release 2.0's sign-off was then run alone on the same build
(``signoff run signoff/dmsc_compact.toml -j 6``). ``make signoff`` exits
with an error, since release 1.1 is OPEN and release 2.0's run was stopped.

Views and CI
------------

``make views`` built release 2.2's views on the same build and its check
passed (``views check: PASS``, 6 minutes). ``.ci/run`` passed on a clean
checkout of 9f417f4 in 7.9 minutes, with an empty ``HOME``.

Release 2.0 alone
-----------------

``signoff run signoff/dmsc_compact.toml -j 6`` on run 22's build, 34
minutes::

    PASS  drc          3 of 3 items passed, 2043 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dmsc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
