Run 9: layout trials for scan_en timing and global-route overflow
=================================================================

These runs took the layout of run 8 (commit 62e53cc, rebuilt on the same
netlist) through global and detailed routing with one change at a time, and
were judged at global route. All ran with 8 threads.

scan_en in shift mode
---------------------

Both modes had held ``scan_en`` by case analysis, so nothing timed its tree,
and at 1 it also stopped every clock edge at the clock gates' test enables.
With shift mode timing it as an input (4.9 ns against ``clk_scan``), the
sign-off's slack check on the old layout gave::

    fail hold/shift/fast_1p32V_m40C: -0.043099 ns (at least 0), scan_en to
      u_solver.g_lane[0].u_lane.product[22]$_DFF_P_/SCE; 2 of 16136 endpoints miss

The path runs from the port through ``port_buffer_scan_en`` alone into two
solver flops on a late branch of the tree, which no hold repair had seen.
The flow now reads the functional constraints with ``scan_en`` left free, so
its tree and the hold of the shift paths are built and repaired at the pixel
clock. On the new layout the worst ``scan_en`` hold is +0.331 ns at fast.

Global-route overflow
---------------------

The router's own report on the run 8 layout, first route and after the
timing repair::

    [INFO GRT-9010] 902 gcell edges exceed the adjusted capacity by 1494 tracks; all have free tracks.
    [INFO GRT-9010] 856 gcell edges exceed the adjusted capacity by 1385 tracks; all have free tracks.

The runs table had given "none", because detailed routing ended clean. The
congestion report put 683 of the edges (624 of them vertical) at x = 1,850
to 2,200 um and y = 520 to 680 um, where the channel between columns M and E
opens into band S, past the ends of the pin rows of tile memories 0 and 1.
A density map of the placed cells showed the channel and the band filled at
55 to 70%, the placer's 0.6 target, while the logic needs only 26% of the
free area. The placer had never seen the router's layer adjustments, and the
clock tree, repair and port buffers and 594 memory diodes come after it.

The trials below all left ``scan_en`` free in the flow. Overflow is the
router's count of gcell edges over their adjusted capacity after the first
global route (GRT-9010), setup the worst slack at the slow corner there.

=====  =================================================  ==========  =========
trial  change from run 8's flow                           overflow    setup at
                                                          (edges)     GR (ns)
=====  =================================================  ==========  =========
--     none                                               902         +0.393
A      adjustments before placement, routability driven   921         +0.304
       at the placer's default 100% of capacity
B      density 0.45                                       --          --
C      partial blockage at the mouth, 30% within 100 um   14          +0.969
C2     the same within 120 um                             2           +0.755
C3     25% within 120 um, or within 150 um                12, 89      +0.36,
                                                                      +0.93
D      C2 and a density of 0.55 or 0.5                    27, 10      +0.68,
                                                                      +0.60
E      C2 and the whole channel at 30% or 40%             17, 20      +0.77,
                                                                      +0.54
F      C2 and routability driven at 85%                   5           +0.443
G      adjustments before placement, routability driven   0           +1.009
       at 85% of capacity, no blockage
=====  =================================================  ==========  =========

Blockages moved the crowding to their own edges, and lower densities gave no
steady gain. Trial G passes the router's adjusted capacities to the placer,
which swells cells where its routes pass 85% of them, so room is left for
what comes after placement. It reports no overflow at the first route or
after the repair, with the tightest area at 100% of what detailed routing
can fill, and setup at global route rose from +0.393 to +1.009 ns. Trial B
and the first try of C stopped in the clock tree stage. The tree builder had
copied the clock multiplexer, which split the tree from the root buffer that
the memory clock chains and the register delay hang on, so no number of delay
buffers gave the memories their lead. The flow now forbids such copies.

The same flow with the vias extracted at 20 ohm a cut, as the sign-off does,
also in the estimates before routing, moved the placement and left 6 edges
over by one track. The estimates therefore keep the kit's values and only the
extractions take the LEF's, which left placement and global routing as in
trial G.

Not run in these trials: DRC, LVS, power, drop and the function checks.
