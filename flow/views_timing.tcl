# Timing sessions of the views check: the flat block, its timing model, or an SDC read alone

source [file join [file dirname [file normalize [info script]]] views_kit.tcl]
set step $::env(VIEWS_CHECK_STEP)

if {$step eq "model"} {
    read_liberty $::env(VIEWS_CHECK_LIBERTY)
    read_verilog $::env(VIEWS_CHECK_WRAPPER)
    link_design dmsc_view
} else {
    foreach file [corner_libraries $::env(VIEWS_CHECK_CORNER)] {
        read_liberty $file
    }
    read_verilog $::env(VIEWS_CHECK_NETLIST)
    link_design dmsc
    read_spef $::env(VIEWS_CHECK_SPEF)
}

# The checker counts every message between these two lines
puts "sdc begin"
flush stdout
read_sdc $::env(VIEWS_CHECK_SDC)
flush stdout
puts "sdc end"

# A load set after the parasitics is timed wrongly until they are read again
if {$step ne "model"} {
    read_spef $::env(VIEWS_CHECK_SPEF)
}
puts [format "worst %.6f %.6f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Data ports only, since a clock port's slack is that of every path inside
if {$step ne "sdc"} {
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        puts "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
    }
}
