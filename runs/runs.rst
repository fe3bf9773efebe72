Runs
====

One row a run that decided something. WNS and TNS are setup slack at the slow
corner in functional mode, hold the worst hold slack at the fast corner.
Overflow is the router's own global-route figure, gcell edges over their
adjusted capacity and the tracks by which they exceed it (GRT-9010 and the
congestion table), after the first route; DRC is the router's violation
count. Runs 5G to 7 had given "none" there, because detailed routing ended
clean; run 8's layout, rebuilt in run 9, had 902 edges over.

===  =======  ====================  =================  ========  =========  ==================  ===  ============================
run  commit   stage reached         WNS (ns)           TNS (ns)  hold (ns)  overflow            DRC  area
===  =======  ====================  =================  ========  =========  ==================  ===  ============================
1    d094218  synthesis             +0.006 (estimate)  0         --         --                  --   520,134 um2 of cells
2    d094218  detailed placement    +1.177 (ideal)     0         --         --                  --   54.2% of the core
3    79c02cf  detailed placement    +1.063 (ideal)     0         --         --                  --   54.2% of the core
4    8740372  clock tree            --                 --        --         --                  --   memory leads 0.979/0.424 ns
5G   8740372  back-end sign-off     +0.707             0         +0.049     650 to 1,080 edges  0    681,210 um2 of cells
6    3e51519  whole sign-off        +0.707             0         +0.049     not kept            0    681,209 um2; parasitics open
7    6d7800d  whole sign-off, PASS  +0.707             0         +0.111     as run 8            0    681,209 um2 of cells, 54.3%
8    10856e5  whole sign-off, PASS  +0.707             0         +0.111     902 edges, 1,494    0    681,209 um2 of cells, 54.3%
                                                                            tracks
9    62e53cc  global route trials   +0.304 to +1.009   0         --         0 to 921 edges      --   trials A to G
     to                             (at global route)
     ae6a63d
10   cdcacc4  whole sign-off, PASS  +1.301             0         +0.116     0                   0    688,097 um2 of cells, 54.4%
11   9a66fa7  release 1.0: whole     +1.301             0         +0.116     0                   0   688,097 um2 of cells, 54.4%
              sign-off and release
              bars, PASS; views
12   f0aced7  release 1.1 ECO,       +1.298             0         +0.119     0 (incremental)     0   689,922 um2 of cells, 54.5%;
     to       every check but                                                                        361 cells added, 181
     9539cd7  equivalence, PASS                                                                      removed
13   9539cd7  release 1.1: whole     +1.298             0         +0.119     as run 12           0   689,922 um2 of cells, 54.5%
              sign-off of both
              releases; 1.1 OPEN
              (equivalence), views
14   6c7d996  release 1.1: whole     +1.298             0         +0.119     as run 12           0   689,922 um2 of cells, 54.5%;
              sign-off of both                                                                       ECO DEF as run 13
              releases; 1.1 OPEN
              (tool row), views,
              release bars
15   6c7d996  release 1.1:           --                 --        --         --                  --  run 14's build; 6 registers
              equivalence check                                                                      undecided, as run 14
              alone, tried again
16   6cf838d  release 2.0: two      +0.921 and +0.764   0         +0.100     0                   0   680,231 um2 of cells, 64.0%
     to       lead aims judged at   (at global route)                                                of a 4,747,060 um2 die
     34c680c  global route; whole
              sign-off, PASS but
              record
17   154449e  release 2.0: whole     +1.429             0         +0.114     0                   0   680,231 um2 of cells, 64.0%;
              sign-off of three                                                                      1.0 and 1.1 as run 14
              releases, release
              bars, views
18   11457e9  release 2.1: 2.0's    +0.906 (2.0's      0         +0.118     0                   0    37,155 cells at 8.0 ns;
     to       sources at 8.0 ns,    sources); +0.659                                                 seven layouts; 699,007 um2
     f86bb7c  seven layouts, whole  (2.1)                                                            of cells, 64.4%
              sign-off, PASS
19   ccc60d1  release 2.1: whole    +0.659             0         +0.115     0                   0    699,007 um2 of cells, 64.4%;
              sign-off of four                                                                       1.0, 1.1 and 2.0 as signed
              releases, release                                                                      off
              bars, views
20   3e14936  release 2.2: 2.1's    +0.746 (global     0         +0.110     0                   0    37,628 cells; three layouts;
     to       power measured,       route); +0.717                                                   50.84 mW against 62.64 mW
     2bd076a  three layouts, whole  (sign-off)                                                       (2.1); 707,605 um2 of cells
              sign-off, PASS
21   66df8e1  release 2.2: make     +0.717             0         +0.110     0                   0    707,605 um2 of cells; 1.0,
              signoff (1.1 killed                                                                    2.0 and 2.1 as signed off;
              for memory), release                                                                   release bars PASS
              bars, CI
22   9f417f4  release 2.2: make     +0.717             0         +0.110     0                   0    as run 21; 1.1 OPEN (tool
              signoff four at a                                                                      row); 2.0 run alone
              time, views, CI
23   d9a67e6  release 2.3: plan,    +0.387 to +0.756   0         +0.100     0 to 4 edges over,  0    24 trials of 43 to 70 spare
     to       early checks of the   (global route)                          one track each           clusters; the whole sign-off
     3775ddc  placed netlist,                                                                        of a hung-gate layout stopped
              layout trials                                                                          (clock slew)
24   52192c0  release 2.3: whole    +0.474             0         +0.126     0                   0    738,152 um2 of cells (29,909
              sign-off, PASS; own                                                                    of spares), 51.43 mW
              checks, views
25   9bcd27f  release 2.3: make     +0.474             0         +0.126     0                   0    as run 24; 1.0 to 2.2 as
              signoff of six                                                                         signed off; 1.1 OPEN (tool
              releases by memory,                                                                    row); release bars PASS
              release bars, views,
              CI
26   73bce57  release 2.4: metal    +0.474             0         +0.126     0 (changed nets)    0    21 spare cells used, 49 nets
     to       fix, whole sign-off,                                                                   changed, 51.46 mW
     c80b210  PASS; own checks,
              views
27   600ffb0  release 2.4: make     +0.474             0         +0.126     0 (changed nets)    0    as run 26; 1.0 to 2.3 as
              signoff of seven                                                                       signed off; 1.1 OPEN (tool
              releases, release                                                                      row); release bars PASS
              bars, views, CI
28   d862a6c  release 1.1 on its    +1.298             0         +0.119     as run 12           0    the layout of run 14; equiv
     to       proved reference                                                                       6 of 6 on the reference,
     cb4c36a  netlist: whole                                                                         50.75 mW
              sign-off, PASS
29   b36637f  release 1.1: release  +1.298             0         +0.119     as run 12           0    as run 28, nothing open
              bars, PASS
30   131cad1  make signoff of       as signed off      0         as signed  as signed off       0    every layout as signed off;
              seven releases, all                                off                                 all seven SIGNOFF PASS
              PASS
31   95fee75  make signoff of       as signed off      0         as signed  as signed off       0    every layout as signed off;
              seven releases on                                  off                                 all seven SIGNOFF PASS;
              the new limits, all                                                                    chain lengths of each
              PASS                                                                                   release
32   8d72236  lock, size and ir     --                 --        --         --                  --   largest 36,951 of 46,500
     and      of seven releases,                                                                     cells; worst drop 0.094%
     95fee75  limits before and                                                                      of 1%; lock FAIL before,
              after                                                                                  PASS after
===  =======  ====================  =================  ========  =========  ==================  ===  ============================

Records: ``001_synthesis.rst`` (cell count and the solver's lane count),
``002_placement.rst`` (floorplan, channel width and placed timing, four
lanes), ``003_placement_five_lanes.rst`` (the same with five lanes),
``004_clock_tree.rst`` (the memory clock lead), ``005_routing.rst`` (runs B
to G, routing to a clean back-end sign-off), ``006_first_signoff.rst`` (the
first whole sign-off and its naming faults), ``007_signoff_pass.rst`` (the
whole sign-off passing), ``008_signoff_release_check.rst`` (the same with
the lock compared), ``009_layout_trials.rst`` (scan_en timed in shift mode,
and the global-route overflow removed), ``010_closure_signoff.rst`` (the
whole sign-off after those changes, with the worst paths by class),
``011_release.rst`` (release 1.0: the whole sign-off, the release bars and
the views on one commit), ``012_eco_colour_off.rst`` (the release 1.1 ECO,
its counts, timing before and after, and the equivalence attempts),
``013_release_1_1.rst`` (the whole sign-off of both releases and the views
of release 1.1 on one commit, and the equivalence item after it),
``014_release_1_1_tool_row.rst`` (the same with the ECO's cone proof and the
equivalence item as a limit of the sign-off),
``015_equivalence_retry.rst`` (the equivalence check of release 1.1 run
again on run 14's build), ``016_compact_floorplan.rst`` (release 2.0's
floorplan judged at placement and global route, two lead aims, and its first
whole sign-off), ``017_release_2_0.rst`` (the three releases signed off side
by side from a clean checkout, release 2.0's release bars and views, and the
comparison of releases 1.0 and 2.0), ``018_fast_grade.rst`` (release 2.0's
sources at 8.0 ns by path class, the equivalence checks of the first 8.0 ns
netlists, the seven layouts of release 2.1 and its first whole sign-off),
``019_release_2_1.rst`` (the four releases signed off side by side from a
clean checkout, release 2.1's release bars and views, and the comparison of
releases 2.0 and 2.1), ``020_lowpower_grade.rst`` (release 2.1's power by
unit and class, release 2.2's checks before layout, its three layouts, its
power against the estimates, its whole sign-off and the comparison of
releases 2.1 and 2.2), ``021_release_2_2_first.rst`` (the five releases
from a clean checkout of 66df8e1, release 1.1's run killed for want of
memory, and release 2.2's release bars), ``022_release_2_2.rst`` (the same
four sign-offs at a time from a clean checkout of 9f417f4, and the
views), ``023_spare_field.rst`` (release 2.3's plan, the early checks of its first placed netlist, its
layout trials at global route and the layout taken), ``024_release_2_3.rst``
(its whole sign-off, its memory peak, and the comparison of releases 2.2
and 2.3), ``025_release_2_3_clean.rst`` (the six releases from a clean
checkout of 9bcd27f, scheduled by memory, release 2.3's release bars and
views), ``026_release_2_4.rst`` (release 2.4's sources, bench and reference
netlist, the metal fix's trials, its early checks, its whole sign-off and
the comparison of releases 2.3 and 2.4), ``027_release_2_4_clean.rst``
(the seven releases from a clean checkout of 600ffb0, release 2.4's
release bars and views), ``028_verification_debts.rst`` (runs 28 to 30:
release 2.4's DEF in the checksums, release 1.1's reference netlist and its
sign-off, its release bars, release 2.4's new bench cases, the reach check
that reads the plan, the survivors' tests and the seven releases from a
clean checkout of 131cad1), ``031_limits_and_scan.rst`` (runs 31 and 32:
the seven releases from a clean checkout of 95fee75 on the restored size
and IR-drop limits, each release's scan chain lengths, and the lock, size
and ir lines before and after).
``signoff.csv`` holds run 10's main figures for release 1.0, run 12's for
release 1.1, run 16's for release 2.0, run 18's for release 2.1, run 20's
for release 2.2, run 24's for release 2.3 and run 26's for release 2.4,
which the sign-off's
record check compares later runs with. ``signoff_memory.csv`` holds each
sign-off's memory peak at its ``-j``, measured or estimated, which ``make
signoff`` schedules by.
