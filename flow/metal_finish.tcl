# Release 2.4's final views, from the last saved step of the metal fix

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $results/$::env(METAL_LAST).odb
set_layer_parasitics
set_flow_limits
set ::clock_tree_built 1
read_flow_constraints

# Checks; the fill of release 2.3 stays as it was
check_placement
check_antennas
foreach net {VDD VSS} {
    check_power_grid -net $net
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
foreach corner {slow fast} {
    foreach check {max min} {
        set worst [lindex [find_timing_paths -path_delay $check -corner $corner -sort_by_slack] 0]
        puts [format "worst %s slack at %s: %.3f ns" $check $corner [get_property $worst slack]]
    }
}

# The paths through the fix's nets
set fix_pins [get_pins -of_objects [get_nets bq_*]]
report_checks -path_delay max -corner slow -through $fix_pins -group_path_count 8 -format end
report_checks -path_delay min -corner fast -through $fix_pins -group_path_count 8 -format end
report_checks -path_delay max -corner slow -through $fix_pins
report_checks -path_delay min -corner fast -through $fix_pins
report_check_types -max_slew -max_capacitance -max_fanout -violators
