Run 17: release 2.0 signed off beside releases 1.0 and 1.1
===========================================================

Run 17 is ``make signoff``, then ``signoff run signoff/dmsc_compact.toml
--release`` and ``make views``, on one clean checkout of commit 154449e with
``build/`` empty, beside the shared lock.

A first attempt on commit c3afda5 gave the same verdicts for releases 1.0
and 1.1, and for release 2.0 every check but the record passed::

    FAIL  record       14 of 15 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

Run 16 had written release 2.0's figures with a run of only some checks, and
the one that gives the count of timed endpoints was not among them. Commit
d5c5087 adds that row, from a run of every figure-giving check on the same
layout; the other rows did not change. The attempt's layouts and figures are
those below.

make signoff
------------

``make signoff`` took 55 minutes. Release 1.0's floorplan and final DEF matched
their signed-off checksums::

    build/pnr/2_floorplan.def: OK
    build/pnr/final.def: OK

The ECO's final DEF and release 2.0's came out byte for byte as in the first
attempt and as in run 16. The own checks passed on the three layouts (scan
shift through all eight chains, four-state reset, clock report, floorplan
check, feed points, both sky130 netlist benches, the ECO's frozen table,
cone check and cone proof, and release 2.0's region loads)::

    floorplan: die 2748.00 x 1727.46 um, 4,747,060 um2 (at most 4,750,000), utilization 62.50%, core aspect 1.600
    region_load: 0 failures
    eco prove: PASS, next states proved equal: 48 registers, 1625 synthesized and 1852 layout cells, 273 cut inputs

The three sign-offs ran side by side at 5 cores each; DRC took the longest
(33 and 35 minutes)::

    SIGNOFF PASS dmsc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN dmsc_eco1 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dmsc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both record checks of releases 1.0 and 2.0 passed (16 of 16 items), so
their figures lie within 2% of ``runs/signoff.csv``; release 2.0's goals
passed with the die at 4,747,060 um2 against its bound of 4,750,000 um2 and
the locked 5,592,300 um2.

Release 1.1's equivalence check, tried again here, left the same six
registers of the solver's lane 0 undecided, so its listed item stays open.

Release bars and views
----------------------

``signoff run signoff/dmsc_compact.toml --release`` took 15 minutes, beside
``make views``, and passed with nothing open, the lock and the record
included::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 769 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dmsc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules ran on the same layout in the ``make signoff`` run
above and passed; in neither run were the density rules checked. ``make
views`` built release 2.0's 18 views in 7 minutes, and its check passed
(func at slow: setup 1.429 ns, hold 0.338 ns; at fast: hold 0.114 ns;
Liberty models within 6.4 ps of the flat block)::

    lef outline: PASS SIZE 2748.0 x 1727.46 um equals the DEF die
    views check: PASS

``make views-1.1`` and ``make views-1.0`` built and checked the older
releases' views in the working tree of the same commit's code, and both
checks passed.

CI
--

``.ci/run`` with an empty HOME on a clean checkout of commit 2188599 (the
record of this run on top of 154449e) passed in 4 minutes, release 2.0's
floorplan through global placement, its floorplan check and its early
sign-off included.

Releases 1.0 and 2.0
--------------------

Both columns are run 17's, from the sign-off's report unless a note says
otherwise. Planned loads are ``scripts/region_load.py`` on each floorplan
with the synthesized netlist, placed loads the same on the routed layout
(cell area that stands in each region over its placeable area).

==============================  =====================  =====================
figure                          release 1.0            release 2.0
==============================  =====================  =====================
die                             2,982.72 x 1,874.88    2,748.00 x 1,727.46
                                um, 5,592,242 um2      um, 4,747,060 um2
core                            2,962.56 x 1,852.20    2,727.84 x 1,704.78
                                um, 5,487,254 um2      um, 4,650,367 um2
utilization at the start        53.0%                  62.5%
utilization routed              54.4%                  64.0%
cells (routed, fill left out)   43,694, 688,097 um2    43,260, 680,231 um2
planned load, region S          40.8% (50.6% band)     32.6% (39.4% band)
planned load, region N          14.2% (16.0% band)     36.6% (39.2% band)
placed load, region S           39.4%                  37.4%
placed load, region N           20.2%                  40.2%
wire length, routed             2,835,306 um           3,132,140 um
global route wire length        3,674,571 um           4,009,701 um
global-route overflow           0                      0
tightest gcell at global route  100%                   92%
setup, func, slow / typ / fast  +1.301 / +3.391 /      +1.429 / +3.336 /
(ns)                            +3.788                 +3.758
hold, func, slow / typ / fast   +0.373 / +0.225 /      +0.338 / +0.196 /
(ns)                            +0.116                 +0.114
setup, shift, slow (ns)         +31.344                +31.348
hold, shift, fast (ns)          +0.116                 +0.114
recovery, shift, slow (ns)      +28.806                +28.764
power, workload, typ            50.67 mW (clock 6.92)  50.47 mW (clock 6.50)
static IR drop, worst rail      0.065% (0.785 mV)      0.090% (1.08 mV)
insertion delay, func, slow     3.082 / 3.218 / 3.375  3.014 / 3.136 / 3.298
min / mean / max (ns)
insertion delay, func, fast     1.424 / 1.479 / 1.538  1.370 / 1.421 / 1.500
min / mean / max (ns)
memory lead, slow / fast (ns)   0.830 / 0.403          1.151 / 0.515
port register skew (ns)         0.153                  0.152
==============================  =====================  =====================

The global-route figures are the flow's own (run 16 for 2.0, the rebuilt
release 1.0 layout of the same session for 1.0), the insertion delays and
memory leads the project's clock report. The smaller die has 10% more
wire: every crossing between the regions runs up one of the two channels
beside row C, and band S's flows span the whole width. Setup at slow is
0.13 ns better:
release 1.0's worst path ran from tile0's read register to the solver across
the die, and in release 2.0 the tile memories face the solver. The regions'
loads are even in 2.0 (37% and 40% placed) where release 1.0 loaded band S
twice as much as band N, and the tightest gcell dropped from 100% to 92%.

Floorplans tried
----------------

Release 1.0's arrangement was not laid out at the 2.0 size: by the region
method it would load region S to about 69% (81% of its band), where 1.0 ran
at 41% (51%), and any fix moves a large unit or splits a memory group
(*DMSC specification*, "Release 2.0: compact outline"). One arrangement was
laid out, with two lead aims (run 16). The first was kept: it met every bar
at global route, and its routed leads keep 350 ps and 165 ps over the limits.
The second, with a fast aim of 0.62 ns, left only +0.764 ns of setup at
global route for leads far beyond need.
