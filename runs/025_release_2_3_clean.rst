Run 25: the six releases from a clean checkout, scheduled by memory
===================================================================

Run 25 took a clean checkout of commit 9bcd27f, with ``build/`` a link to
an empty folder, and ran ``make signoff`` (104 minutes), then ``make
views`` and ``signoff run signoff/dmsc_spare.toml --release`` on the same
build. CI (``.ci/run`` with an empty ``HOME``) ran on another clean
checkout of the same commit: it passed in 8 minutes 42 seconds.

Layouts and own checks
----------------------

Every layout rebuilt as signed off: ``build/pnr/2_floorplan.def``,
``build/pnr/final.def``, ``build/eco1/pnr/final.def``,
``build/compact/pnr/final.def``, ``build/fast/pnr/final.def`` and, new in
the checksums, ``build/lowpower/pnr/final.def``: OK. Release 2.3's final DEF
equals run 24's (sha256 5d6c69e6...). The project's own checks passed on all
six layouts, the reach check included (PASS, 68 clusters, 2,120 cells).

Sign-offs
---------

The sign-offs started three at a time, each only while the booked peaks
stayed within 40 GB, and the command ended with its table::

    Sign-offs at -j 4 within 40 GB, 1:04:58 in all: at most 36.0 GB in use at once, 12.3 GB of the machine left at least.
    release  configuration  verdict       exit  peak GB  booked GB
    2.2      dmsc_lowpower  SIGNOFF PASS  0     11.8     12.0 estimate
    2.3      dmsc_spare     SIGNOFF PASS  0     11.9     11.6
    1.0      dmsc           SIGNOFF PASS  0     12.6     12.0 estimate
    1.1      dmsc_eco1      SIGNOFF OPEN  0     13.3     12.0 estimate
    2.0      dmsc_compact   SIGNOFF PASS  0     11.1     12.0 estimate
    2.1      dmsc_fast      SIGNOFF PASS  0     11.8     12.0 estimate

Each passing configuration's record check passed (16 of 16), release 2.3's
against run 24's rows. Release 1.1 is OPEN on its one listed item, the
``tool:`` equivalence row, tried again as the sign-off's notes ask: the
same 6 of 5,037 registers undecided. ``make signoff`` therefore exits with
an error after printing the table, as it must while that item stands. It
ran to its end unattended; the least free memory was 12.3 GB, against 0.4
GB in run 22. The measured peaks (11.1 to 13.3 GB a sign-off at ``-j 4``)
replace the estimates in ``runs/signoff_memory.csv``; with them the next
run still starts three at a time.

Release bars and views
----------------------

``signoff run signoff/dmsc_spare.toml --release -j 8``, 12 minutes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dmsc_spare: 30 passed; not applicable: frozen, rebuilt, levels, faults

with nothing open. In this mode the sign-off leaves the kit's extra DRC
rules out above 10,000 cells, as its note says; the whole sign-off in
``make signoff`` ran them and passed.

``make views`` built release 2.3's views from the same build; their check
passed.
