# Release 1.1: the COLOUR_OFF register, added by functional ECO on the
# routed layout of release 1.0. The limits are release 1.0's.
include = ["signoff/dmsc.limits.toml", "signoff/dmsc_power.toml", "signoff/dmsc_eco1_frozen.toml"]
design = "build/eco1/design.json"

# Twice the tools' time-outs: run beside release 1.0's sign-off, the
# equivalence check's last proof step reached its time-out (run 13)
patience = 2

# The reference netlist, and the ECO's layout. The reference is release
# 1.0's netlist with the changed registers' cones from the synthesis of the
# patched RTL, read from the copy that make writes only once it is proved
# equal to that RTL (make eco-reference-proved). "-D synth=FILE" names
# another netlist, such as the flat synthesis build/eco1/synth/dmsc.v.
[vars]
synth = "build/eco1/reference/proved/dmsc.v"

[files]
synth = "$synth"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmsc_func.sdc"]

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
reason = "scan flops are swapped in and stitched into eight chains after the floorplan, and the ECO's new flops join those chains"

# The flow reads the kit's own technology LEF, whose via rules the grid's
# Metal5 to TopMetal1 vias come from.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The ECO's own bounds, from the counted plan (specification, "Release 1.1
# ECO"): cells added and removed by the patch, no released cell moved or
# resized, and the nets whose wires change, new and removed ones included.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 190

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1100
