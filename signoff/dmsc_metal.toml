# Release 2.4: the BLANK_QUIET register, made on release 2.3's base layers by
# changing metal and via layers only. The limits are release 1.0's; the
# period, die and power bounds below are 2.2's, which 2.3 and 2.4 keep.
include = ["signoff/dmsc.limits.toml", "signoff/dmsc_compact_power.toml"]
design = "build/metal/design.json"

# Run beside the other releases' sign-offs, the tools get twice their
# time-outs, as release 2.0's do
patience = 2

[vars]
layout = "build/metal/pnr"
stage = "final"

# The reference netlist of 2.4's RTL, which keeps release 2.2's gates in
# every cone that the change leaves alone, and the fixed layout
[files]
synth = "build/metal/reference/dmsc.v"
def = "$layout/$stage.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmsc_func.sdc"]
vars = { clk_pix_period = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/dmsc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan, and the fix hops its four flops into the chain that passes their cluster"

# The flow reads the kit's own technology LEF, whose via rules the grid's
# Metal5 to TopMetal1 vias come from.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Release 2.3's layout is the start: the same cells in the same places, fill
# included, the same ports, pins, outline and clock tree. The fix routes its
# nets on Metal1 to Metal4, so every layer above keeps its shapes.
[frozen]
start = "build/spare/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.4 is a metal-only fix on release 2.3's base layers (specification, \"Release 2.4: the metal fix\")"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 125 MHz grade (specification, "Release 2.1: the 125 MHz grade")
[[goal]]
figure = "period_ns"
max = 8.0

# Release 2.0's die, which the chip keeps
[[goal]]
figure = "die_area_um2"
max = 4750000

# Release 2.2's power bound, which 2.4 keeps (specification, "Release 2.2:
# the low-power grade")
[[goal]]
figure = "power_mw"
max = 56.3
