Runs
====

One row a run that decided something. WNS and TNS are setup slack at the slow
corner in functional mode, hold the worst hold slack at the fast corner.
Overflow is global-route overflow, DRC the router's violation count.

=====  =======  ===================  =========  ========  ====  ========  =====  ==========================
run    commit   stage reached        WNS (ns)   TNS (ns)  hold  overflow  DRC    area
=====  =======  ===================  =========  ========  ====  ========  =====  ==========================
1      d094218  synthesis            +0.006     0         --    --        --     520,134 um2 of cells
                                     (layout
                                     estimate)
2      d094218  detailed placement   +1.177     0         --    --        --     54.2% of the core
                                     (ideal
                                     clocks)
3      79c02cf  detailed placement   +1.063     0         --    --        --     54.2% of the core
                                     (ideal
                                     clocks)
=====  =======  ===================  =========  ========  ====  ========  =====  ==========================

Records: ``001_synthesis.rst`` (cell count and the solver's lane count),
``002_placement.rst`` (floorplan, channel width and placed timing, four
lanes), ``003_placement_five_lanes.rst`` (the same with five lanes).
