# Release 2.3: release 2.2's netlist, function, clock and footprint with a
# field of spare cell clusters. The limits are release 1.0's; the period,
# die and power bounds below are 2.2's, which 2.3 keeps.
include = ["signoff/dmsc.limits.toml", "signoff/dmsc_compact_power.toml"]
design = "$source/design.json"

# Run beside the other releases' sign-offs, the tools get twice their
# time-outs, as release 2.0's do
patience = 2

[vars]
source = "build/lowpower"
netlist = "build/lowpower/synth/dmsc.v"
layout = "build/spare/pnr"
stage = "final"

# Release 2.2's synthesized netlist, and release 2.3's own layout of it on
# release 2.0's floorplan
[files]
synth = "$netlist"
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
reason = "scan flops are swapped in and stitched into eight chains after the floorplan"

# The flow reads the kit's own technology LEF, whose via rules the grid's
# Metal5 to TopMetal1 vias come from.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The 125 MHz grade (specification, "Release 2.1: the 125 MHz grade")
[[goal]]
figure = "period_ns"
max = 8.0

# Release 2.0's die, which the chip keeps
[[goal]]
figure = "die_area_um2"
max = 4750000

# Release 2.2's power bound, which 2.3 keeps (specification, "Release 2.2:
# the low-power grade")
[[goal]]
figure = "power_mw"
max = 56.3
