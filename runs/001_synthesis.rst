Run 1: first synthesis and the solver's lane count
==================================================

The full RTL was synthesized for IHP SG13G2 at the slow corner (1.08 V,
125 C) with four and with five solver lanes, to count cells before any layout
work and to set SOLVER_LANES within the accepted 4 to 6.

==========================  ===========  ===========
instances                   4 lanes      5 lanes
==========================  ===========  ===========
macros                      10           10
flops                       4,958        5,031
clock gates                 47           49
ties                        2            2
buffers and inverters       4,064        4,071
other logic                 25,079       26,335
all                         34,160       35,498
cell area (um2)             520,134      536,480
logic without buffers,      30,084       31,415
ties and macros
slack by layout estimate    +0.006 ns    +0.03 ns
==========================  ===========  ===========

The specification sizes the block at about 31,000 logic cells, counted apart
from ties and buffers. Five lanes come nearest (415 over, against 916 under
with four), so SOLVER_LANES is 5. Every count from 4 to 6 holds the tile rate,
and the bench passes at all three (``make bench-lanes``).

The units came out near their estimates except the solver (12,955 cells with
four lanes against 10,000 planned) and the sharpener (9,844 against 7,500,
mostly its six 17x12 products). The plain report of synthesis, with ideal
clocks and wires by fan-out, shows -2.38 ns on a 35-level path in the
infill's lower site (``u_infill.u_lower_site.chosen_sum`` to ``pan``), the
exact division by 3; the layout's repair met it at placement (run 2), so the
RTL was left as it is.

Not run here: synthesis with six lanes.
