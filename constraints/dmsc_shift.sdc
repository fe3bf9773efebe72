# DMSC scan shift mode

# The flow sets clock_tree_built once the tree is built and reads this file
# again, so clocks are then propagated and the port budgets follow the tree.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Test clock
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.30 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
if {$::clock_tree_built} {
    set_propagated_clock [get_clocks clk_scan]
}

# Shift mode runs with scan_mode high, so the clock mux passes clk_scan
# and rst_n drives the asynchronous resets directly.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free and timed as an input below, so that shift, capture
# and the enable's own buffer tree to the scan flops, clock gates and memory
# disables are all timed at clk_scan. Held at 1, it would also stop every
# clock edge at the clock gates' test enables and leave their registers
# untimed.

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
set outside [at_mean_arrival clk_scan]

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
