Run 4: the memory clock lead
============================

The specification asks for each SRAM clock to arrive at least 0.8 ns (slow)
and 0.35 ns (fast) before the clock of the registers that drive its inputs,
so that the macros' long input hold (A_DIN and A_BM, 1.03 ns at slow) is met
without delay cells.

The first tree tapped each memory clock from an early point of the ordinary
register tree. No tap could lead by 1 ns: the tree reached the registers at
only about 2.0 ns at slow, and the millimetre of clock wire from the root to
a far macro costs 0.4 to 0.5 ns, so the lead left was well under the bar.

The tree now in ``flow/cts.tcl`` works the other way round. The memory clock
pins are taken off the net, the register tree is built (fanout 8 at most),
and two trunk buffers at the root feed one buf_8 chain per memory, a buffer
every 300 um along a channel to the pin side. Short chains get padding
buffers so that the ten memory clocks land within 0.15 ns of each other.
Then buf_16 stages go in under the root, ahead of the register tree, until
the lead reaches 1.05 ns at slow and 0.45 ns at fast; the fast corner binds,
and it took 14 stages. The chains, padding and root stages are dont-touch.

Figures of the five-lane layout at commit 8740372:

==========================  ================  ================
figure                      slow              fast
==========================  ================  ================
register insertion delay    3.25 to 3.53 ns   1.43 to 1.53 ns
register skew               0.277 ns          0.107 ns
worst memory lead           0.979 ns          0.424 ns
bar                         0.8 ns            0.35 ns
==========================  ================  ================

The cost is insertion delay, about 3.3 ns at slow, which the port budgets see
only through the mean arrival that they count from. ``make clock-report``
gives these figures from the routed netlist and its parasitics, one timing
session per mode and corner, and fails under the bars; it was seen to fail
with pan0's clock moved to a leaf net (lead 0.353 ns at slow, 0.130 ns at
fast) and on a missing parasitics file.
