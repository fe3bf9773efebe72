# Fill, final checks and the final views

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $results/5_3_route_hold.odb
set_layer_parasitics
set_flow_limits
set ::clock_tree_built 1
read_flow_constraints

# Plain fill cells only, because the kit's decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Checks
check_antennas
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
    error "$unplaced instances are not placed"
}

# Final views, written before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Timing on extracted wires, with the kit's rules at nominal
set_extraction_via_resistance
extract_parasitics -ext_model_file $kit_pnr/openrcx/IHP_rcx_patterns.rules
write_spef $results/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/final.spef
}
report_design_area
report_clock_skew
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
    foreach check {max min} {
        set worst [lindex [find_timing_paths -path_delay $check -corner $corner -sort_by_slack] 0]
        puts [format "worst %s slack at %s: %.3f ns" $check $corner [get_property $worst slack]]
    }
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
