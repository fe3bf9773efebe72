# Global placement and scan stitching

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $results/2_floorplan.odb
set_layer_parasitics
set_flow_limits
read_sdc $::env(PNR_SDC)

set block [ord::get_db_block]
source $flow_dir/scan_twins.tcl

global_placement -density 0.6 -timing_driven
source $flow_dir/scan_stitch.tcl

write_db $results/3_1_global.odb
write_def $results/3_1_global.def
write_verilog $results/3_1_global.v
