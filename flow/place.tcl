# Timing repair and detailed placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $results/3_1_global.odb
set_layer_parasitics
set_flow_limits
read_flow_constraints

# Ties next to their loads
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Slew, load and fanout, which also gives scan_en and the reset their buffer trees
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
write_db $results/3_2_repair.odb
write_def $results/3_2_repair.def

# Setup at the slow corner on placed wires. Downsizing there can leave
# slews over the limit, so a second design repair follows.
estimate_parasitics -placement
repair_timing -setup
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew capacitance fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_endpoint_slacks $results/3_3_place.slacks.tsv

write_db $results/3_3_place.odb
write_def $results/3_3_place.def
write_verilog $results/3_3_place.v
