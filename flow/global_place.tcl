# Global placement and scan stitching

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $results/2_floorplan.odb
set_layer_parasitics
set_flow_limits
read_flow_constraints

set block [ord::get_db_block]
source $flow_dir/scan_twins.tcl

# The placer swells cells where its global routes pass 85% of the capacity
# (PNR_ROUTABILITY_TARGET)
# that the router will have. The rest is left for what comes after it: the
# clock tree, repair and port buffers and the diodes at the memory inputs,
# which crowded the mouth of the channel between columns M and E.
set_routing_adjustments
global_placement -density 0.6 -timing_driven -routability_driven \
    -routability_target_rc_metric $::env(PNR_ROUTABILITY_TARGET)
source $flow_dir/scan_stitch.tcl

write_db $results/3_1_global.odb
write_def $results/3_1_global.def
write_verilog $results/3_1_global.v
