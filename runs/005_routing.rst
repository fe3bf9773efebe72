Run 5: routing to a clean back-end sign-off
===========================================

Runs B to G took the placed design through the clock tree, global and
detailed routing, fill and the GDS, and each ran the sign-off's back-end
checks (slack, electrical, clocks, routing, antenna, placement, macros, grid).
Each failure below was fixed in the flow before the next run.

=====  ==============  ===========  =========  ==========  ===  ==================================
run    stage           WNS (ns)     hold (ns)  overflow    DRC  finding and fix
=====  ==============  ===========  =========  ==========  ===  ==================================
B      final           +1.274       -0.049     none        0    extraction cost up to 0.1 ns of
                                    (fast)                      hold on scan_in[2] to a scan input;
                                                                a hold round on extracted wires
                                                                (``flow/route_hold.tcl``)
C      sign-off        +1.569       +0.084     none        0    no port buffer on scan_out[6] and
                                                                [7]; port buffers now go in before
                                                                the tree
D      sign-off        +1.612       +0.099     none        0    antenna ratio 210 against 200 on
                                                                Metal4 at A_ADDR[2] of line0 and
                                                                line1, which the router's own check
                                                                passed; 609 diodes at memory inputs
                                                                whose net spans over 150 um
E      sign-off        --           -0.0056    none        0    no buffer on scan_in[4] (a diode
                                    (fast)                      only), and hold on scan_in[2] behind
                                                                a late clock gate; inputs buffered
                                                                too, and the hold round times the
                                                                inputs 0.12 ns early (46 buffers)
F      sign-off        +1.315       +0.099     none        0    every back-end item passes
                                                                (four lanes, build folder)
G      sign-off        +0.707       +0.049     none        0    every back-end item passes (five
                                                                lanes, clean checkout of 8740372
                                                                with these stages)
=====  ==============  ===========  =========  ==========  ===  ==================================

Overflow is none in every run: global routing left 650 to 1,080 gcell edges
over their adjusted capacity (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15)
but with real tracks free at each, and detailed routing ended with no
violation. Those edges sit where the channel between columns M and E meets
band S, at the solver logic and the tree root.

In run E, with one corner loaded, the sign-off takes a different register as
the mean-arrival reference at the fast corner, which cost that input 0.11 ns.
A global hold margin of 0.15 ns fixed it with 1,723 buffers; timing the
inputs 0.12 ns early in the hold round alone fixed it with 46.

Run G: cell area 681,210 um2, 54% of the core. Not run in these runs: DRC,
LVS, power, drop, equivalence and the gate-level bench; the whole sign-off
(run 6) covers them.
