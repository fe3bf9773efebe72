Run 3: placement with five solver lanes
=======================================

After SOLVER_LANES moved to 5 (run 1), the CI flow and the placement stages
were run again on a clean checkout of commit 79c02cf, with the settings of
run 2 and no other change.

===========================  ========================  ========================
figure                       run 2 (four lanes)        run 3 (five lanes)
===========================  ========================  ========================
synthesized instances        34,160                    35,498
die (um)                     2,974.08 x 1,867.32       2,982.72 x 1,874.88
core (um)                    2,953.92 x 1,844.64       2,962.56 x 1,852.20
utilization, floorplan       53.0%                     53.0%
utilization, placed          54.2%                     54.2%
scan flops, chain lengths    4,957, 619 and 620        5,030, 628 and 629
scan_en tree                 876 buffers               915 buffers
setup, slow, ideal clocks    WNS +1.177 ns, TNS 0      WNS +1.063 ns, TNS 0
hold repair at placement     8 buffers, 9 endpoints    4 buffers, 5 endpoints
===========================  ========================  ========================

The fifth lane costs 0.11 ns of placed slack and 16,000 um2 of cells; the
core grew by 8.6 um in width. The equivalence proof of the stitched netlist
after global placement, the early sign-off of its DEF (sdc, constrained and
exceptions in both modes) and the floorplan check all passed in the same CI
run. The floorplan check had been seen to fail on a copy of a placed DEF with
``u_line1`` turned from MX to R0, ``s_axis_tdata[0]`` moved to the east edge
and one scan input cut (7 failures, exit 1).
