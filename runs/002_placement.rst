Run 2: placement on the designed floorplan
==========================================

The four-lane netlist of run 1 was placed on the plan's floorplan: ten macros
in four rows and three columns, pins facing the two logic bands, channels of
about 300 um between columns, then scan flops, global placement, eight chains
stitched by location, repair and detailed placement.

Column M's position was decided here. On an earlier snapshot of the RTL, a
trial global route (layer adjustments 0.65 on Metal2, 0.5 on Metal3, 0.15
above) had 955 gcell edges over their adjusted capacity with column M halfway
between W and E, and 63 with M moved west to widen the M-E channel, where the
solver's traffic to the tile macros gathers. On the real netlist the two
placements gave 22 and 13 such edges, each with real tracks still free, so M
stays halfway as the plan draws it. Soft blockages at the channel mouths
made it worse (1,290 edges) and are not used.

===========================  ==========================================
figure                       value
===========================  ==========================================
die                          2,974.08 x 1,867.32 um
core                         2,953.92 x 1,844.64 um (1.601:1)
utilization at floorplan     53.0% (cells as scan flops, and macros)
utilization placed           54.2%
scan                         4,957 scan flops, chains of 619 and 620
scan_en tree                 876 buffers and inverters, fanout 8 at most
setup, slow, ideal clocks    WNS +1.177 ns, TNS 0
hold repair                  8 hold buffers for 9 endpoints
===========================  ==========================================

The worst setup paths after repair are the tile memory's read data into the
capture registers, at about 1.15 ns. 72 of the 640 read-data nets got a
buffer ahead of their capture register, because the 40 um halo keeps the
register away from the macro pin; the plan wants no logic there, and the
clock tree stage will have to show that the read path still has its margin.

Not judged here: propagated clocks, hold at the fast corner, shift mode.
