# Synthesis of the DMSC block on IHP SG13G2, slow corner

set options [dict merge {include {} define {} threads 4 effort high} $argv]
set out [dict get $options out]
file mkdir $out

# Libraries: the slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Technology LEF for the wire estimate, in place of the wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells left out
# Scan flops are swapped in after the floorplan, and delay cells are kept for
# hold repair in the layout.
set_dont_use {sg13g2_sdf* sg13g2_dlygate*}
# The library bars its clock gate, which the RTL places through its wrapper;
# no further gates are inferred.
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# The RTL check of sign-off pairs registers by name and stored value, so every
# register stays as written, constant and duplicate ones included.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [dict get $options threads]

# Sources
set read_options {}
foreach folder [dict get $options include] {
    lappend read_options -include $folder
}
foreach name [dict get $options define] {
    lappend read_options -define $name
}
read_rtl -top [dict get $options top] {*}$read_options [dict get $options files]
link_design

# Constraints
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Synthesis aims 5% beyond the sign-off derate, to leave room for what
# placement and routing lose on the longest paths
set_timing_derate -late 1.10 -cell_delay

# Instantiated clock gates stay, also where their enable is constant
set clock_gates [get_cells -of_objects [get_pins -hierarchical */GCLK]]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -effort [dict get $options effort] -stages $out/stages

# Netlist
write_netlist [dict get $options netlist]

# Reports
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/timing_endpoints.rpt
report_checks -path_count 5 > $out/timing_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.rpt
report_self_check > $out/self_check.rpt
source [file join [file dirname [info script]] cell_kinds.tcl]
report_cell_kinds $out/cell_kinds.rpt {
    flops {sg13g2_df* sg13g2_sdf*}
    clock_gates {sg13g2_*lgcp*}
    ties {sg13g2_tie*}
}
