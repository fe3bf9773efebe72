# Global and detailed routing

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $results/4_2_cts.odb
set_layer_parasitics
set_flow_limits
set ::clock_tree_built 1
read_flow_constraints

# Diodes at the memories' inputs. The router's own antenna check passes
# some long nets into a memory that the sign-off check fails, so every memory
# input whose net spans more than diode_span um gets a diode beside its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_span 150
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] < $diode_span * $dbu} continue
        lassign [$iterm getAvgXY] ok x y
        set box [$inst getBBox]
        if {$y < ([$box yMin] + [$box yMax]) / 2} {
            set y [expr {[$box yMin] - 42 * $dbu}]
        } else {
            set y [expr {[$box yMax] + 42 * $dbu}]
        }
        incr diodes
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] memory_diode_$diodes]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
    }
}
puts "$diodes diodes at memory inputs"
global_connect
detailed_placement
check_placement

# Global route
set_routing_adjustments
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $results/5_1_congestion.rpt

# Timing on global-route parasitics, both corners, repaired in place
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_timing -setup
repair_design_after_timing -global_routing
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -verbose

# Antennas, on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 20
global_connect
check_placement

# Figures at global route
estimate_parasitics -global_routing
report_design_area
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
write_endpoint_slacks $results/5_1_global_route.slacks.tsv

write_db $results/5_1_global_route.odb
write_def $results/5_1_global_route.def

# A layout is judged here before any detailed route (make global-route)
if {[info exists ::env(PNR_GLOBAL_ONLY)] && $::env(PNR_GLOBAL_ONLY)} {
    exit
}

# Detailed route
detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1
check_antennas

write_db $results/5_2_route.odb
write_def $results/5_2_route.def

# Parasitics of the routed wires for the hold round that follows. The
# database is written first, because extraction drops the router's patches.
set_extraction_via_resistance
extract_parasitics -ext_model_file $kit_pnr/openrcx/IHP_rcx_patterns.rules
write_spef $results/5_2_route.spef
