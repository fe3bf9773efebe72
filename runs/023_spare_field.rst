Run 23: release 2.3, the spare field, planned and laid out
==========================================================

Run 23 prepared release 2.3, release 2.2 with a field of spare cell
clusters (*DMSC specification*, section "Release 2.3: the spare field"), in
the working tree of commits d9a67e6 to 3775ddc, with 8 threads a layout run
(7 where two ran side by side). It planned the clusters, ran the sign-off's
early checks on the first placed netlist with spares, tried twenty layouts
at global route, routed five, and ended with the layout taken, whose whole
sign-off is run 24.

The plan and the first placed netlist
-------------------------------------

Release 2.2's layout was rebuilt first (``make lowpower-final``; final DEF
sha256 fd194972..., as released) and its global route's gcell usage written
by ``flow/congestion_map.tcl``. The router's own report of crowded places
(``check_routability -report_file``) lists only places over capacity, and
release 2.2 has none, so the map is read from the gcell grid: 24 gcells have
a 3 x 3 neighbourhood above 85% of their free tracks, all layers together.
Read layer by layer the same rule marks 3,903 gcells (Metal3 is full over
much of band N), which left too few places near the solver's controls; it
was tried in trials 5 to 14 and dropped for the combined rule and named
zones.

The first plan (43 clusters, 35 general and 8 large, 19,033 um2) was laid
out through global route (trial 1: no overflow, setup +0.756 ns), and the
sign-off's structure, equiv, rtl and gatesim checks ran on its placed
netlist (``signoff run signoff/dmsc_spare.toml --only
structure,equiv,rtl,gatesim -D stage=3_3_place``) before any detailed
route::

    FAIL  structure    6 of 7 items passed, 15 s
            fail listed: 1 [[allow]] names that match no finding: constant_output spare_*
    PASS  equiv        6 of 6 items passed, 30 s
    PASS  gatesim      18 of 18 items passed, 440 s
    PASS  rtl          7 of 7 items passed, 459 s

The structure check finds nothing among the spares, whose outputs drive
nothing, so the ``[[allow]]`` written for them matched nothing and failed;
without it the check passes (6 of 6, 12 s). Equiv, rtl and gatesim take the
extra unobservable registers as they are. No ``tool:`` row was needed.

The specification's section was then read by one reviewer (findings T1 to
T8 in the design review, beside the plan's Q1 to Q5). Trial 1 had come
before that reading; no figure of the release comes from it. The reach
check (``scripts/spare_check.py``) failed on trial 1's layout with 23
failures: seven listed registers had moved out of reach (up to 197 um), for
two causes that T3 names, the plan measuring reach to a box larger than a
cluster and the placer moving registers once the clusters stand (26 um at
the median, up to 300 um for the solver's ``pending_mid``).

Layout trials
-------------

Each trial is a plan and the flow's settings, laid out through global route
(first / end of the router's overflow, gcell edges over the adjusted
capacity; setup at slow after the repair at global route) and judged by the
reach check on its global-routed DEF.

=====  ==================================================  ==========  ==========  =============================
trial  change                                              overflow    setup (ns)  reach check
=====  ==================================================  ==========  ==========  =============================
1      first plan, 43 clusters, aim 120 um                 -- / 0      +0.756      23 failures
2      aim 100 um to the cluster's own rows, 58 clusters   -- / 0      +0.732      passes, flag at 149.8 um
3      large clusters by a tighter reach, gates hung on    -- / 1      +0.603      not read
       the tree's leaves after the tree, 59 clusters
4      M-E channel mouths widened, 58 clusters             -- / 1      +0.661      not read
5      hot gcells read layer by layer (3,903), 59          -- / 2      +0.412      not read
8      registers out of reach planned at 140 um, 58        -- / 0      +0.691      4 failures (moved 300 um)
11     registers of trial 8 counted too, footprints        -- / 2      +0.568      reset room at one cluster
       apart, 66
12     below tile1 to 1,266 um, the solver's tightest      -- / 0      +0.492      1 failure at 151 um
       area kept out, 66
13     registers of trials 8 and 12 counted, 67            -- / 0      +0.503      1 failure (a data register)
14     data registers taken off the listed set, 64         -- / 3      +0.698      passes
15     trial 14's registers counted too, 66                -- / 0      +0.470      1 failure at 159 um
16     trial 15's registers counted too, 68                -- / 4      +0.756      1 failure at 172 um
17     hot gcells all layers together again (24), 69       3 / 4       +0.627      passes
18     17 with the placer's routability target at 0.80     -- / 1      +0.598      passes
19     the infill's tightest area widened, 70              -- / 1      +0.673      1 failure at 151 um
20     19 with the routability target at 0.80              1 / 1       +0.711      passes
21     19 at 0.75                                          -- / 1      +0.387      passes
22     large clusters within 100 um, at 0.80, 68           -- / 1      +0.547      passes
23     22 with Metal2 at 0.60                              0 / 0       +0.513      passes
24     22 with Metal2 at 0.60 and 0.85                     -- / 1      +0.457      passes
=====  ==================================================  ==========  ==========  =============================

Trials 6, 7, 9 and 10 stopped in the plan (registers out of reach) or in
placement (two large clusters' footprints overlapped, DPL-0033), and are
left out. Every edge over was one track over the adjusted capacity with
real tracks free (GRT-9010), at places that were marginal in releases 2.1
and 2.2: the mouth of the channel between M and E (1,828, 511 um and 1,764,
468 um), below tile1 (1,332, 1,310; 1,476, 1,281; 1,382, 1,296 um), the
infill's tightest area (1,828, 288 um) and the solver's (1,382, 1,087 um).
Keep-out zones at those places moved the edge to the next one, so the
placement itself was the cause: the clusters take 30,000 um2 of rows in
the two bands, and the placer packs the rest tighter. A lower routability
target (0.80) took three of four edges away; Metal2 at 0.60 in place of
0.65 in the router's adjustment took the last, and neither alone did
(trials 20, 24). Trial 23's settings are release 2.3's own.

From trial 3 on, each cluster gate was taken off the root before the tree
and hung on the nearest leaf with room after it, to save the branches that
the tree builds to far gates. Trial 23's layout, routed that way, was given
a whole sign-off, which failed the clock check::

    FAIL  clocks       8 of 10 items passed, 374 s
            fail slew/func/typ_1p20V_25C: 154.22 ps (at most 150), u_pan_delay.start_table[12][4]$_DFFE_PP_/CLK; 4 of 5053 pins over

Four gates hung on a leaf behind the pan delay's start-table gate, with
stubs of about 170 um, and the reach check, extended to trace each gate's
clock to the memories' root, failed 52 gates behind functional clock gates
(a used spare would see an edge only when that unit's enable is high).
Restricted to the ungated tree, the nearest leaf lay up to 670 um away
(five gates on one leaf). The sign-off was stopped, and the gates stay sinks
of the ungated tree, which the tree builder balances: trial 23's plan and
settings routed that way are the layout taken.

The layout taken
----------------

Plan of 68 clusters (56 general, 12 large; 2,120 cells, 29,909 um2) from
release 2.2's final layout and the global routes of trials 8, 12, 14, 15
and 16 (``make spare-plan SPARE_TRIAL=...``), with release 2.2's settings,
the routability target at 0.80 and Metal2 at 0.60. Its routed layout:

- global route: no edge over after the first route or the repair; tightest
  area (792, 1,282 um) 92% of what detailed routing fills with ease (release
  2.2: (1,872, 288 um) 91%); setup at slow +0.570 ns after the repair at
  global route;
- tree: 5,213 sinks (5,053 registers, 68 gates and the memories' chains'
  ends), latency 2.046 to 2.194 ns, skew 148 ps, 146,275 um of clock wire
  (release 2.2: 5,053 sinks, 122 ps, 138,776 um);
- detailed route 0 violations; the flow's slack +0.456 ns setup, +0.104 ns
  hold;
- reach check PASS on the global-routed and the final DEF (worst listed
  register 137.0 um, flag 137.0 um, buffer 228 um of 300; reset room from
  104 um, ``scan_en`` room from 144 um); floorplan check 0 failures with the
  spare prefix, and 3 without it (102 scan flops in no chain and not
  enabled, 43 gates without a test enable, on trial 1's layout); region
  check 0 failures (29,909 um2 of spares counted apart); abstract check
  PASS against release 2.0's pins and feed points.

Its final DEF is sha256 5d6c69e6..., built twice (once beside the trials,
once in ``build/spare``) with the same checksum.

The own checks seen to fail
---------------------------

- ``scripts/spare_check.py --drop-cluster c22`` on trial 2's placement: 17
  flag failures for sequencer registers near (895, 665 to 771 um);
  ``--tie-to-rail spare_c07_nand2_1_0/A``: ``FAIL ties: spare_c07_nand2_1_0/A
  is on rail VSS``; ``--fill reset``: every large cluster short of reset
  room; trial 3's routed layout: 31 gates not on the ungated tree.
- The flow's check of the placed design with the spare prefix empty: 160
  ``register pin spare_...CLK is unclocked`` failures; with it, pass.
- ``scripts/check_floorplan.py`` without ``--spare-prefix``: 3 failures, as
  above.

Not done or weaker
------------------

- Twenty trials is more than a judged change each: five of them moved a
  single overflowing edge from one marginal place to the next before the
  cause was read as the placement's density rather than any one place.
- The committed plan depends on the five trial DEFs, which are not kept;
  the plan file is the source of the layout, and ``make spare-plan`` without
  ``SPARE_TRIAL`` gives another plan.
- The field's power target of 0.3 mW is missed (run 24).
