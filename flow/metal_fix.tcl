# Release 2.4's metal fix: spare cells of release 2.3 rewired, no cell added,
# removed, moved or resized

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/metal_plan.tcl
set released $::env(METAL_RELEASED)
set stage $::env(METAL_STAGE)
read_db $released/final.odb
set_layer_parasitics
set_flow_limits
set ::clock_tree_built 1
read_flow_constraints

set block [ord::get_db_block]
set fanout_limit 8

# Start state, to show afterwards that no cell changed
set start_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set start_cells [$inst getName] \
        [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

if {$stage eq "route"} {
    set_routing_adjustments
    global_route -start_incremental
}

# The spares are kept from every repair; they are freed for the plan's
# connections and kept again afterwards
set kept_cells {}
set kept_nets {}
foreach connection $metal_fix {
    set inst [$block findInst [lindex $connection 0]]
    if {$inst ne "NULL" && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set kept_cells [$inst getName] 1
    }
}

# The connections of the plan
set touched {}
set lost {}
set created {}
foreach connection $metal_fix {
    lassign $connection inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal fix: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal fix: $inst_name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend created $net_name
    }
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        dict set kept_nets [$net getName] 1
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set lost [$old getName] 1
    }
    if {$old ne "NULL" && [$old isDoNotTouch]} {
        $old setDoNotTouch 0
        dict set kept_nets [$old getName] 1
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

foreach name [dict keys $kept_cells] {
    [$block findInst $name] setDoNotTouch 1
}
foreach name [dict keys $kept_nets] {
    [$block findNet $name] setDoNotTouch 1
}

# The changed nets keep to the lower layers, so that the masks above them
# stay as released. A net that keeps its wire keeps its own top layer too,
# since the router routes anew a wire above the range; a net that is routed
# again must not have reached above it.
set low_layer [lindex [split $::env(METAL_LAYERS) -] 0]
set top_layer [lindex [split $::env(METAL_LAYERS) -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set layer_ranges {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set level $top_level
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                set level [expr {max($level, [$layer getRoutingLevel])}]
            }
        }
    }
    if {$level > $top_level && [dict exists $lost $name]} {
        error "metal fix: net $name reaches above $top_layer and would be routed again"
    }
    dict set layer_ranges $name $low_layer-[[[ord::get_db_tech] findRoutingLayer $level] getName]
}

# A net that lost a pin is routed again; one that only gained pins keeps its
# wire, to which the router adds a branch
foreach name [dict keys $lost] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# One driver and at most eight loads on each changed net
proc pin_counts {net} {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    list $drivers $loads
}

set faults 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    lassign [pin_counts $net] drivers loads
    if {$loads == 0 && $drivers == 1 && [string match spare_*_tie* [[[lindex [$net getITerms] 0] getInst] getName]]} {
        puts "metal fix: tie net $name keeps no load"
        continue
    }
    if {$drivers != 1 || $loads < 1 || $loads > $fanout_limit} {
        puts "metal fix: net $name has $drivers drivers and $loads loads"
        incr faults
    }
}
if {$faults} {
    error "metal fix: $faults changed nets break the pin rules"
}
puts "metal fix: [llength $metal_fix] pins connected, [llength $created] nets made, [dict size $touched] nets changed"

# The changed nets, for the route comparison
set handle [open $results/metal_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

if {$stage eq "route"} {
    dict for {name range} $layer_ranges {
        set_net_routing -layers $range [get_nets $name]
    }
    global_route -end_incremental -verbose
    detailed_route -output_drc $results/6_1_route_drc.rpt -bridge_antennas -verbose 1
    check_antennas
}

# No cell added, removed, moved, resized or turned
set cell_changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    if {![dict exists $start_cells $name]} {
        puts "metal fix: cell $name added"
        incr cell_changes
    } elseif {[dict get $start_cells $name] ne $now} {
        puts "metal fix: cell $name changed from [dict get $start_cells $name] to $now"
        incr cell_changes
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    puts "metal fix: [expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
    incr cell_changes
}
if {$cell_changes} {
    error "metal fix: $cell_changes cells changed"
}

set name [dict get {edit 6_0_edit route 6_1_route} $stage]
write_db $results/$name.odb
write_def $results/$name.def
write_verilog $results/$name.v
