Run 6: the first whole sign-off
===============================

``make signoff`` on a clean checkout of commit 3e51519 built the layout to
GDS, ran the project's own checks and then every check of the sign-off
command, in both modes at the slow, typical and fast corners. It took 70
minutes, 41 of them in DRC.

The own checks all passed: the floorplan check, the feed points against the
committed ones, the clock report (every memory leads its registers by at
least 0.979 ns at slow and 0.424 ns at fast), the scan shift through all
eight chains, the four-state reset simulation and the sky130 netlist bench.

Of the sign-off, these lines stand out in the report::

    PASS  slack        42 of 42 items passed, 185 s
    PASS  clocks       10 of 10 items passed, 300 s
    PASS  routing      6 of 6 items passed, 796 s
    FAIL  lvs          11 of 12 items passed, 1047 s
            fail pending/*: nothing fails under the pending row dmsc:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 2469 s
            fail pending/*: nothing fails under the pending row dmsc:drc: remove the row
    OPEN  parasitics   0 of 3 items passed, 183 s
            fail slow_1p08V_125C: 262 of 43489 loaded nets have no or partial parasitics
            (unrouted or open?): m_axis_tdata[0], ...
    OPEN  power        0 of 1 items passed, 490 s
            error run: the parasitics do not fit the layout (instance
            port_buffer_m_axis_tdata\[0\]:X not found)

Every FAIL was a row of the pending list under which nothing failed any
more: DRC (0 markers), LVS, equivalence, the RTL check, gate-level
simulation, structure, crossings and corners all passed. The real misses were
parasitics, power and drop, with one cause: the port buffers were named
after their ports, brackets and all (``port_buffer_m_axis_tdata[0]``), and
the extracted parasitics read those names back as bits of a bus, so 262 port
nets had none and the power run found no such instance. The first attempt of
this run had stopped earlier on a second naming fault, a clock trunk buffer
and its net of one name, which the netlist reader refuses. Both are fixed in
``flow/cts.tcl`` (commits 3e51519 and 6d7800d), and run 7 repeats the whole
sign-off.

=================================  ===========================
figure                             run 6
=================================  ===========================
setup slack, func, slow            +0.707 ns
setup slack, shift, slow           +27.05 ns
hold slack, func, fast             +0.049 ns
hold slack, shift, fast            +0.049 ns
clock latency, slow                3.34 ns
clock skew                         0.254 ns
port skew                          0.093 ns
clock slew at typical              56 ps
die                                2,982.72 x 1,874.88 um
utilization                        54.3%
cell area                          681,209 um2
placed cells                       43,408
wire length                        3,094,588 um, Metal2 to Metal5
DRC markers, router violations     0, 0
mutants caught                     93% of all, 95% of control
coverage                           100% of lines, 99.4% of branches
=================================  ===========================
