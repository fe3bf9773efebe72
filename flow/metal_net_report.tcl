# Loads, capacitance, driver delay and worst slacks of the metal fix's new
# nets, on the extracted final layout

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $results/final.odb
set_flow_limits
set ::clock_tree_built 1
read_flow_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $results/final.spef
}

# Largest delay of a driver's arcs into its output, from the delay
# calculator's report
proc arc_delay {driver corner} {
    set inst [get_cells -of_objects $driver]
    set worst 0.0
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
        with_output_to_variable text {
            report_dcalc -from $input -to $driver -corner $corner -max
        }
        foreach {match value} [regexp -all -inline {Delay = ([0-9.]+)} $text] {
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}

set names {}
foreach object [get_nets bq_*] {
    lappend names [get_full_name $object]
}
set handle [open $results/metal_nets.tsv w]
puts $handle "net\tdriver\tloads\tslow_ff\tfast_ff\tslow_ns\tfast_ns\tsetup_slow_ns\thold_fast_ns"
foreach name [lsort $names] {
    set net [get_nets $name]
    set driver {}
    set loads 0
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { set driver $pin } else { incr loads }
    }
    set row [list $name [get_full_name $driver] $loads]
    foreach corner {slow fast} {
        lappend row [format %.1f [expr {1e15 * [[sta::find_net $name] capacitance [sta::find_corner $corner] max]}]]
    }
    foreach corner {slow fast} {
        lappend row [format %.2f [arc_delay $driver $corner]]
    }
    set paths [find_timing_paths -through $driver -path_delay max -corner slow]
    lappend row [format %.3f [get_property [lindex $paths 0] slack]]
    set paths [find_timing_paths -through $driver -path_delay min -corner fast]
    lappend row [format %.3f [get_property [lindex $paths 0] slack]]
    puts $handle [join $row \t]
}
close $handle
