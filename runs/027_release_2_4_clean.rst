Run 27: the seven releases from a clean checkout of 600ffb0
===========================================================

Run 27 took a clean checkout of commit 600ffb0, with ``build/`` a link to
an empty folder, and ran ``make signoff`` (128 minutes, unattended), then
``signoff run signoff/dmsc_metal.toml --release`` and ``make views`` on the
same build. CI (``.ci/run`` with an empty ``HOME``) ran on another clean
checkout of the same commit beside it and passed in 10 minutes 11 seconds.

Layouts and own checks
----------------------

Every layout rebuilt as signed off: ``build/pnr/2_floorplan.def``,
``build/pnr/final.def``, ``build/eco1/pnr/final.def``,
``build/compact/pnr/final.def``, ``build/fast/pnr/final.def``,
``build/lowpower/pnr/final.def`` and, new in the checksums,
``build/spare/pnr/final.def``: OK. Release 2.3's spare plan now carries a
longer header, which left its layout as it was. Release 2.4's final DEF
equals run 26's (sha256 6c521357...). The project's own checks passed on
all seven layouts, among them the route comparison of release 2.4 (49 nets,
none outside the fix), its floorplan check with the four hopped flops and
its reach check after the fix (21 used cells, no reach lost).

Sign-offs
---------

::

    Sign-offs at -j 4 within 40 GB, 1:27:51 in all: at most 36.6 GB in use at once, 11.5 GB of the machine left at least.
    release  configuration  verdict       exit  peak GB  booked GB
    2.2      dmsc_lowpower  SIGNOFF PASS  0     11.6     11.8
    2.3      dmsc_spare     SIGNOFF PASS  0     11.5     11.9
    2.4      dmsc_metal     SIGNOFF PASS  0     12.9     11.9
    1.0      dmsc           SIGNOFF PASS  0     13.3     12.6
    1.1      dmsc_eco1      SIGNOFF OPEN  0     13.4     13.3
    2.0      dmsc_compact   SIGNOFF PASS  0     10.9     11.1
    2.1      dmsc_fast      SIGNOFF PASS  0     11.5     11.8

Every record check passed (16 of 16), release 2.4's against run 26's rows.
Release 1.1 is OPEN on its one listed ``tool:`` row, tried again as the
sign-off's notes ask: the same 6 of 5,037 registers undecided. ``make
signoff`` therefore exits with an error after its table. Release 2.4's
peak, 12.9 GB, replaces run 26's sampled 11.9 GB in
``runs/signoff_memory.csv``, and the other rows take this run's peaks.

Release bars and views
----------------------

``signoff run signoff/dmsc_metal.toml --release -j 4``, started while
release 2.1's sign-off ran::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dmsc_metal: 31 passed; not applicable: rebuilt, levels, faults

with nothing open. ``make views`` built release 2.4's views from the same
build (5 minutes); their check passed, and the abstract equals release
2.3's from run 26 byte for byte.
