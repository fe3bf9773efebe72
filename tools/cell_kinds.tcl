# Instance count and cell area by kind, for both kits

# Each pattern list names library cells by kind; buffers, inverters and macros
# are found from the library itself.
proc report_cell_kinds {file patterns} {
    set kinds {macros flops clock_gates ties buffers logic}
    foreach kind $kinds {
        dict set count $kind 0
        dict set area $kind 0.0
    }
    foreach cell [get_cells *] {
        set name [get_property $cell ref_name]
        set kind logic
        if {[get_property $cell is_macro]} {
            set kind macros
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set kind buffers
        } else {
            foreach candidate {flops clock_gates ties} {
                foreach pattern [dict get $patterns $candidate] {
                    if {[string match $pattern $name]} {
                        set kind $candidate
                    }
                }
            }
        }
        dict incr count $kind
        dict set area $kind [expr {[dict get $area $kind] + [get_property $cell area]}]
    }

    set total_count 0
    set total_area 0.0
    set channel [open $file w]
    puts $channel [format "%-12s %9s %14s" kind instances area_um2]
    foreach kind $kinds {
        puts $channel [format "%-12s %9d %14.1f" $kind [dict get $count $kind] [dict get $area $kind]]
        incr total_count [dict get $count $kind]
        set total_area [expr {$total_area + [dict get $area $kind]}]
    }
    puts $channel [format "%-12s %9d %14.1f" total $total_count $total_area]
    set cells [expr {$total_count - [dict get $count macros]}]
    set cell_area [expr {$total_area - [dict get $area macros]}]
    puts $channel [format "%-12s %9d %14.1f" cells $cells $cell_area]
    close $channel
}
