# Timing sessions of the views check: the flat block, its timing model, or an SDC read alone or as committed

source [file join [file dirname [file normalize [info script]]] views_kit.tcl]
set step $::env(VIEWS_CHECK_STEP)

if {$step eq "model"} {
    read_liberty $::env(VIEWS_CHECK_LIBERTY)
    read_verilog $::env(VIEWS_CHECK_WRAPPER)
    link_design dmsc_view
} elseif {$step eq "committed"} {
    foreach file [corner_libraries $::env(VIEWS_CHECK_CORNER)] {
        read_liberty $file
    }
    read_kit_abstracts
    read_def $::env(VIEWS_CHECK_LAYOUT)
    read_spef $::env(VIEWS_CHECK_SPEF)
} else {
    foreach file [corner_libraries $::env(VIEWS_CHECK_CORNER)] {
        read_liberty $file
    }
    read_verilog $::env(VIEWS_CHECK_NETLIST)
    link_design dmsc
    read_spef $::env(VIEWS_CHECK_SPEF)
}

# The checker counts every message between these two lines. The committed
# constraints are sourced as the sign-off sources them, with the tree built
# and the layout loaded, because the mean clock arrival leaves the memories
# out only where their LEF masters are known.
puts "sdc begin"
flush stdout
if {$step eq "committed"} {
    set ::clock_tree_built 1
    source $::env(VIEWS_CHECK_SDC)
} else {
    read_sdc $::env(VIEWS_CHECK_SDC)
}
flush stdout
puts "sdc end"

# A load set after the parasitics is timed wrongly until they are read again
if {$step ne "model"} {
    read_spef $::env(VIEWS_CHECK_SPEF)
}
puts [format "worst %.6f %.6f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Data ports only, since a clock port's slack is that of every path inside
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
