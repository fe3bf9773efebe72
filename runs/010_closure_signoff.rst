Run 10: whole sign-off after the closure changes
================================================

``make own-checks`` and then ``signoff run signoff/dmsc.toml -j 8
--record`` on a clean checkout of commit cdcacc4, beside the locked limits,
which now hold the outline as a goal. The run took 46 minutes, 38 of them in
DRC::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        11 of 11 items passed, 19 s
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  slack        42 of 42 items passed, 172 s
    PASS  power        3 of 3 items passed, 646 s
    PASS  ir           2 of 2 items passed, 774 s
    PASS  rtl          7 of 7 items passed, 859 s
    PASS  lvs          11 of 11 items passed, 916 s
    PASS  drc          3 of 3 items passed, 2306 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check had nothing to compare, because the new figures moved by
more than 2% from run 7's (setup slack from +0.707 to +1.301 ns), so this
run wrote ``runs/signoff.csv`` afresh. The own checks passed: floorplan,
feed points equal to the committed ones, every memory clock ahead of its
registers by at least 0.830 ns at slow and 0.403 ns at fast, scan shift
through all eight chains (628 and 629 flops) on the final netlist, the
four-state reset run and the sky130 netlist bench. ``make views`` on the same
build passed its check, with the timing models within 5.5 ps of the flat
block.

Before and after
----------------

======================  ====================================  ==================================
item                    run 8 (commit 10856e5)                run 10 (commit cdcacc4)
======================  ====================================  ==================================
scan_en in shift mode   held at 1, its tree untimed; timed    setup +31.344 ns slow, +33.273 ns
                        on that layout, hold -0.043 ns at     fast; hold +0.856 ns slow,
                        fast (port buffer to two solver       +0.326 ns fast
                        flops)
packet after reset      the first beat taken after reset      never opens a packet; the resets
                        could open a packet                   run covers it mid-line and in
                                                              blanking
global-route overflow   902 edges over by 1,494 tracks,       0 after the first route and 0
                        856 by 1,385 after repair             after repair (Total 0)
setup, func, slow       +0.707 ns                             +1.301 ns
hold, fast              +0.111 ns                             +0.116 ns
power, workload         51.5 mW                               50.7 mW
static drop             0.86 mV                               0.785 mV (0.07%)
======================  ====================================  ==================================

Worst paths
-----------

``scripts/path_classes.py build/signoff/dmsc`` lists the paths of the run by
class. The five worst setup paths at slow in functional mode::

    +1.300  solver       u_tile_mem.u_tile0.read_data[16] to u_solver.g_lane[0].u_lane.low_part[21]  depth 28, largest 0.873 sg13g2_buf_1
    +1.323  memory read  u_tile_mem.u_tile0.u_macro to u_tile_mem.u_tile0.read_data[15]           depth 2,  largest 7.570 (macro access)
    +1.324  solver       u_tile_mem.u_tile0.read_data[16] to u_solver.g_lane[0].u_lane.low_part[25]  depth 28, largest 0.873 sg13g2_buf_1
    +1.358  solver       u_tile_mem.u_tile0.read_data[16] to u_solver.g_lane[0].u_lane.low_part[19]  depth 29, largest 0.873 sg13g2_buf_1
    +1.381  solver       u_tile_mem.u_tile0.read_data[16] to u_solver.g_lane[0].u_lane.low_part[24]  depth 28, largest 0.873 sg13g2_buf_1

In shift mode at slow the five worst setup paths all run from ``scan_en`` to
the memory disables (``A_MEN``), at +31.344 to +31.450 ns with 10 to 12
buffers. The five worst hold paths at fast are the same in both modes, from
a register straight into the scan or data input of the infill's line window
(+0.116 to +0.124 ns, no cell between, the launching flop's 0.14 ns its only
delay).

The worst setup of each class at slow, functional mode:

============  ==========  ===========================================
class         worst (ns)  path
============  ==========  ===========================================
solver        +1.301      tile 0 read register to lane 0 multiplier
memory read   +1.323      tile 0 macro to its read register
infill        +1.426      ``token`` to the main site's gradient
sharpen       +1.507      pan delay output to the colour product
memory write  +2.555      statistics address to tile 0 macro
port          +2.612      ``scan_in[3]`` to a pan delay scan input
============  ==========  ===========================================

At a faster clock the solver's multiplier path and the memory read bind
together, near 8.5 ns. The memory read would bind first in practice: it is
the macro's 7.57 ns access with two cells behind it, and it gains only from a
longer memory clock lead, which the memory write paths pay for, while the
solver path can be pipelined. The hold of every class lies within 0.116 to
0.160 ns at fast, but for the memory write (+0.262 ns) and read (+1.557 ns).

Not run: the sign-off's --release bars, and flat timing (one level).
