# DMSC functional mode

# The flow sets clock_tree_built once the tree is built and reads this file
# again, so clocks are then propagated and the port budgets follow the tree.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Pixel clock. Releases 1.0 to 2.0 run at 9.8 ns; a faster grade sets
# clk_pix_period, as a Tcl variable or in the environment (release 2.1: 8.0).
if {![info exists ::clk_pix_period]} {
    set ::clk_pix_period 9.8
    if {[info exists ::env(clk_pix_period)] && $::env(clk_pix_period) ne ""} {
        set ::clk_pix_period $::env(clk_pix_period)
    }
}
create_clock -name clk_pix -period $::clk_pix_period [get_ports clk_pix]
set_clock_uncertainty -setup 0.30 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]
if {$::clock_tree_built} {
    set_propagated_clock [get_clocks clk_pix]
}

# Functional mode runs with scan_mode low, so the clock mux passes clk_pix
# and the reset registers drive the asynchronous resets.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode runs with scan_en low, so every scan flop takes its
# functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# The sky130 reference synthesis names its own driver cells.
if {![info exists clock_port_driver]} {
    set clock_port_driver sg13g2_buf_8
    set data_port_driver sg13g2_buf_4
}
set_driving_cell -lib_cell $clock_port_driver -pin X [get_ports {clk_pix clk_scan}]
set_driving_cell -lib_cell $data_port_driver -pin X [get_ports {s_axis_* rst_n scan_mode scan_en scan_in*}]
set_load 0.030 [get_ports m_axis_*]
set_load 0.010 [get_ports {stat_* scan_out*}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_pix]

# Input stream
set_input_delay {*}$outside -max 3.9 [get_ports s_axis_*]
set_input_delay {*}$outside -min 0.0 [get_ports s_axis_*]

# Output stream and status
set_output_delay {*}$outside -max 4.9 [get_ports {m_axis_* stat_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_* stat_*}]

# Reset and test
set_input_delay {*}$outside -max 4.9 [get_ports {rst_n scan_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_mode scan_en scan_in*}]
set_output_delay {*}$outside -max 4.9 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
