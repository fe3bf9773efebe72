# Hold of the ECO's new paths on the routed wires, mended by an incremental route

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $results/5_2_route.odb
set_layer_parasitics
set_flow_limits
set ::clock_tree_built 1
read_flow_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_2_route.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -group_path_count 10 -format end

# The ECO stage leaves every released cell, and every released net whose pins
# it did not change, marked don't-touch. Here they are also locked in place,
# so that the repair can only add delay on the ECO's own nets. Released paths
# keep the hold that release 1.0 signed off.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set held [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
puts "eco hold: [dict size $held] released cells held"
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
}
global_route -end_incremental -verbose
detailed_route -output_drc $results/5_3_route_hold_drc.rpt -verbose 1
check_antennas

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
report_design_area
write_db $results/5_3_route_hold.odb
write_def $results/5_3_route_hold.def
