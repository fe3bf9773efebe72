# Reference synthesis of the DMSC block on sky130_fd_sc_hd, slow corner

set options [dict merge {include {} define {} threads 4 effort high} $argv]
set out [dict get $options out]
file mkdir $out

# Libraries: the slow cells, then the memory macro, which has a typical view only
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Cells left out, as in the IHP build
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Registers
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

# Constraints of the functional mode, with sky130 cells driving the ports
set clock_port_driver sky130_fd_sc_hd__buf_8
set data_port_driver sky130_fd_sc_hd__buf_4
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Synthesis aims 5% beyond the sign-off derate, to leave room for what
# placement and routing lose on the longest paths
set_timing_derate -late 1.10 -cell_delay

set clock_gates [get_cells -of_objects [get_pins -hierarchical */GCLK]]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -effort [dict get $options effort]

# Every instance must be a cell of the two libraries
set unmapped {}
foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] eq ""} {
        lappend unmapped [get_full_name $cell]
    }
}
if {[llength $unmapped]} {
    error "[llength $unmapped] instances have no library cell, such as [lrange $unmapped 0 9]"
}

write_netlist [dict get $options netlist]

# Reports
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/timing_endpoints.rpt
report_checks -path_count 5 > $out/timing_paths.rpt
source [file join [file dirname [info script]] cell_kinds.tcl]
report_cell_kinds $out/cell_kinds.rpt {
    flops {sky130_fd_sc_hd__df* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf*}
    clock_gates {sky130_fd_sc_hd__*dlclkp*}
    ties {sky130_fd_sc_hd__conb*}
}
