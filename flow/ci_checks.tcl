# Checks on the globally placed design: constraints, macros and supplies

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $results/3_1_global.odb
set_layer_parasitics
set_flow_limits

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints that match nothing. Each query of the SDC is counted, as the
# tool only warns when one comes back empty.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::sdc_QUERY {*}$args]]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(PNR_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$query {}
    rename ::sdc_$query ::$query
}
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}

# Gaps in the constraints. Clock ports of the other mode have no input delay.
estimate_parasitics -placement
set report $results/ci_check_setup.txt
check_setup -verbose > $report
set handle [open $report]
set heading ""
set spare_prefix $::env(PNR_SPARE_PREFIX)
foreach line [split [read $handle] \n] {
    set item [string trim $line]
    if {[regexp {^Warning: (.*)} $line -> heading]} {
        if {![string match "*missing set_input_delay*" $heading] && ![string match "*unclocked register*" $heading]} {
            lappend failures $heading
        }
    } elseif {[string match "*missing set_input_delay*" $heading] && $item ne "" && ![string match clk_* $item]} {
        lappend failures "input $item has no input delay"
    } elseif {[string match "*unclocked register*" $heading] && $item ne ""} {
        # Spare flops stand behind their cluster's gate, held shut
        if {$spare_prefix eq "" || ![string match $spare_prefix* $item]} {
            lappend failures "register pin $item is unclocked"
        }
    }
}
close $handle

# Macros: placed and fixed, inside the core, on the manufacturing grid,
# in row and site steps, facing their bands, and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        lappend failures "macro $name is off the site and row steps"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name is [$inst getOrient], not R0 or MX"
    }
}
foreach first $macros {
    set one [$first getBBox]
    foreach second $macros {
        set other [$second getBBox]
        if {$first ne $second && [$one xMin] < [$other xMax] && [$other xMin] < [$one xMax]
                && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# Supplies: every supply pin on its net, and each net's grid joined up
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid of $net: $message"
    }
}

report_worst_slack -max -digits 3
report_tns -max -digits 3

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "FAIL: $failure"
    }
    puts "ci checks: [llength $failures] failures"
    exit 1
}
puts "ci checks: constraints, macros and supplies pass"
