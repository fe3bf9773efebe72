# Release 2.0: release 1.1's function on the compact outline. The limits
# are release 1.0's; the die bound below is 2.0's own target.
include = ["signoff/dmsc.limits.toml", "signoff/dmsc_compact_power.toml"]
design = "build/eco1/design.json"

# Run beside the sign-offs of releases 1.0 and 1.1, the tools get twice
# their time-outs, as release 1.1's do
patience = 2

# The netlist synthesized from the patched RTL, and its own layout
[files]
synth = "build/eco1/synth/dmsc.v"
def = "build/compact/pnr/final.def"
gds = "build/compact/pnr/final.gds"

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
reason = "scan flops are swapped in and stitched into eight chains after the floorplan"

# The flow reads the kit's own technology LEF, whose via rules the grid's
# Metal5 to TopMetal1 vias come from.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Die bound of the compact outline: 15% below release 1.0's 5,592,242 um2
# (specification, "Release 2.0: compact outline")
[[goal]]
figure = "die_area_um2"
max = 4750000
