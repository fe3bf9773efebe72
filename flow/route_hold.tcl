# Hold on the routed wires, mended by an incremental route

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

# Extraction moves hold by up to 0.1 ns from the global-route estimate, so
# the ends left short get delay cells here and only their nets are routed again.
# The port budgets count from the register nearest the mean clock arrival,
# which differs at the fast corner when that corner is timed alone. An input
# on a late branch of the tree lost 0.11 ns to that, so for this repair the
# inputs' earliest arrival is taken 0.12 ns before the constraints' own.
set port_hold_margin 0.12
set outside [at_mean_arrival [get_name [lindex [all_clocks] 0]]]
set_input_delay {*}$outside -min [expr {-$port_hold_margin}] [all_inputs -no_clocks]
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
global_route -end_incremental -verbose
detailed_route -output_drc $results/5_3_route_hold_drc.rpt -verbose 1
check_antennas
read_flow_constraints

report_design_area
write_db $results/5_3_route_hold.odb
write_def $results/5_3_route_hold.def
