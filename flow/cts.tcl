# Clock tree, early memory clocks and timing repair

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $results/3_3_place.odb
set_layer_parasitics
set_flow_limits
read_flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_root_buffer sg13g2_buf_16
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set lead_buffer sg13g2_buf_8

# Memories and their clock net
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        lappend memories $inst
    }
}
set root_net [[[lindex $memories 0] findITerm A_CLK] getNet]
foreach memory $memories {
    if {[[$memory findITerm A_CLK] getNet] ne $root_net} {
        error "[$memory getName] is not clocked from [$root_net getName]"
    }
}
puts "[llength $memories] memories on clock net [$root_net getName]"

# Port buffers. Every output whose net also feeds logic or a scan chain, and
# every input that reaches more than buffers, gets a buffer of its own beside
# the pin. The inputs of the clock multiplexer are left to the tree. A
# release may buffer every output (PNR_BUFFER_EVERY_OUTPUT), so that no
# output pin ends a long wire, which a timing model reads less exactly.
set port_buffer sg13g2_buf_4
set every_output [expr {[info exists ::env(PNR_BUFFER_EVERY_OUTPUT)] && $::env(PNR_BUFFER_EVERY_OUTPUT)}]
set clock_select ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set clock_select [$iterm getInst]
    }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    set direction [$bterm getIoType]
    set needs_buffer [expr {$every_output && $direction eq "OUTPUT"}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $clock_select} {
            set needs_buffer 0
            break
        }
        if {$direction eq "OUTPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set needs_buffer 1
        }
    }
    if {!$needs_buffer} continue
    # The port keeps its net, and the cells on it move to a new one
    # Bus brackets stay out of the new names, which would read as bits of a bus
    set name [string map {[ _ ] ""} [$bterm getName]]
    set core_net [odb::dbNet_create $block core_$name]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $core_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$name]
    if {$direction eq "OUTPUT"} {
        [$buffer findITerm A] connect $core_net
        [$buffer findITerm X] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $core_net
    }
    lassign [$bterm getFirstPinLocation] ok pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend port_buffers port_buffer_$name
}
puts "[llength $port_buffers] port buffers"

# The tree's root buffer goes beside the clock multiplexer, and the memory
# clock chains start there. A release may place the multiplexer itself
# (PNR_CLOCK_ROOT, um), where placement would put it far from the die's
# middle.
if {[info exists ::env(PNR_CLOCK_ROOT)] && $::env(PNR_CLOCK_ROOT) ne ""} {
    lassign $::env(PNR_CLOCK_ROOT) root_x_um root_y_um
    $clock_select setLocation [expr {round($root_x_um * $dbu)}] [expr {round($root_y_um * $dbu)}]
    $clock_select setPlacementStatus PLACED
    puts [format "clock multiplexer %s placed at %.0f %.0f um" [$clock_select getName] $root_x_um $root_y_um]
}
detailed_placement
set_dont_touch [get_cells $port_buffers]

# The memories' hold on data and mask is longer than a clock to Q, so each
# memory clock must lead its driving registers. We take the memories off the
# net here and give them their own buffer chains from the tree's root below.
foreach memory $memories {
    [$memory findITerm A_CLK] disconnect
}

# Register tree. IHP's fanout limit of 8 binds the leaves too. The clock
# multiplexer must not be copied, because the memory chains and the register
# delay below hang on the one root buffer behind it.
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers -no_gate_clones \
    -sink_clustering_size 8

estimate_parasitics -placement

proc place_cell {master name x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc arrival {inst pin edge} {
    get_property [get_pins [$inst getName]/$pin] arrival_${edge}_rise
}

# Root buffer and its net, common to every clock path
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        set root_buffer [$iterm getInst]
    }
}
set root_buffer_net [[$root_buffer findITerm X] getNet]
lassign [$root_buffer getLocation] root_x root_y
puts [format "tree root %s at %.0f %.0f um" [$root_buffer getName] \
    [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# Registers whose outputs reach a memory's inputs
proc driving_register_clocks {memory} {
    global block
    set inputs [get_pins -of_objects [get_cells [$memory getName]] -filter "direction == input"]
    set clocks {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]
                && ![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
            lappend clocks $pin
        }
    }
    return $clocks
}
foreach memory $memories {
    dict set driving_registers [$memory getName] [driving_register_clocks $memory]
}

# Columns of memories, and the channels between them
set columns {}
foreach memory $memories {
    set box [$memory getBBox]
    dict set columns [$box xMin] [$box xMax]
}
set channels {}
set edges [lsort -integer [dict keys $columns]]
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
    lappend channels [expr {([dict get $columns $west] + $east) / 2}]
}

proc row_is_clear {y x0 x1} {
    global memories
    foreach memory $memories {
        set box [$memory getBBox]
        if {$y > [$box yMin] && $y < [$box yMax]
                && max($x0, $x1) > [$box xMin] && min($x0, $x1) < [$box xMax]} {
            return 0
        }
    }
    return 1
}

# Memory clock chains. Each runs from a trunk buffer at the root along the
# root's row to a channel clear of memories, up or down the channel and along
# the memory's pin side to its clock pin, with a buffer every lead_span um.
set lead_span 300.0
set trunks {}
foreach memory $memories {
    set pin [$memory findITerm A_CLK]
    lassign [$pin getAvgXY] ok pin_x pin_y
    set box [$memory getBBox]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set end_y [expr {[$box yMin] - 44 * $dbu}]
    } else {
        set end_y [expr {[$box yMax] + 44 * $dbu}]
    }
    set trunk_name [expr {$end_y > $root_y ? "north" : "south"}]
    if {![dict exists $trunks $trunk_name]} {
        set trunk [place_cell $lead_buffer clock_lead_trunk_$trunk_name $root_x $root_y]
        [$trunk findITerm A] connect $root_buffer_net
        [$trunk findITerm X] connect [odb::dbNet_create $block clock_lead_trunk_${trunk_name}_net]
        dict set trunks $trunk_name $trunk
    }
    set trunk [dict get $trunks $trunk_name]

    set points [list [list $root_x $root_y]]
    set best_length 1e30
    foreach channel $channels {
        if {![row_is_clear $root_y $root_x $channel]} continue
        set length [expr {abs($channel - $root_x) + abs($end_y - $root_y) + abs($pin_x - $channel)}]
        if {$length < $best_length} {
            set best_length $length
            set route_channel $channel
        }
    }
    if {$best_length == 1e30} {
        error "no channel can be reached from the tree's root along its row"
    }
    lappend points [list $route_channel $root_y] [list $route_channel $end_y]
    lappend points [list $pin_x $end_y]

    # Buffers at equal steps along the way, the last beside the pin
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set stages [expr {max(1, int(ceil(double($length) / $dbu / $lead_span)))}]
    set prefix [string range [$memory getName] 0 [string last . [$memory getName]]]
    set net [[$trunk findITerm X] getNet]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set walk [expr {double($length) * $stage / $stages}]
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            lassign $from x0 y0
            lassign $to x1 y1
            set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$walk <= $step || $to eq [lindex $points end]} {
                set share [expr {$step > 0 ? min(1.0, $walk / $step) : 1.0}]
                set x [expr {$x0 + $share * ($x1 - $x0)}]
                set y [expr {$y0 + $share * ($y1 - $y0)}]
                break
            }
            set walk [expr {$walk - $step}]
        }
        set buffer [place_cell $lead_buffer ${prefix}clock_lead_buffer_$stage $x $y]
        set next [odb::dbNet_create $block ${prefix}clock_lead_$stage]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $next
        set net $next
    }
    $pin connect $net
    puts [format "%s: chain of %d buffers over %.0f um from trunk %s" [$memory getName] $stages \
        [expr {double($length) / $dbu}] $trunk_name]
}
detailed_placement
estimate_parasitics -placement

# Lead aims at slow and fast. Each release sets its own (pnr.mk), and may
# give a macro size an aim of its own (PNR_LEAD_AIMS: master, slow, fast).
# A memory with a smaller aim than the largest is clocked later by the
# difference.
set lead_aims {}
foreach memory $memories {
    dict set lead_aims [$memory getName] [list $::env(PNR_LEAD_AIM) $::env(PNR_FAST_LEAD_AIM)]
}
if {[info exists ::env(PNR_LEAD_AIMS)]} {
    foreach {master slow_aim fast_aim} $::env(PNR_LEAD_AIMS) {
        if {$master ni $sram_masters} {
            error "lead aim for $master, which is no memory of the design"
        }
        foreach memory $memories {
            if {[[$memory getMaster] getName] eq $master} {
                dict set lead_aims [$memory getName] [list $slow_aim $fast_aim]
            }
        }
    }
}
set largest_aim 0
foreach memory $memories {
    set largest_aim [expr {max($largest_aim, [lindex [dict get $lead_aims [$memory getName]] 0])}]
}
proc later_by {memory} {
    global lead_aims largest_aim
    expr {$largest_aim - [lindex [dict get $lead_aims [$memory getName]] 0]}
}

# Short chains get more buffers next to the pin, so that the memories come
# out within lead_spread of the latest one. The specification keeps every
# lead under about 2 ns, where a fast read would race its capture register.
set lead_spread 0.15
set latest 0
foreach memory $memories {
    set latest [expr {max($latest, [arrival $memory A_CLK max] - [later_by $memory])}]
}
foreach memory $memories {
    set prefix [string range [$memory getName] 0 [string last . [$memory getName]]]
    set pads 0
    while {$latest + [later_by $memory] - [arrival $memory A_CLK max] > $lead_spread} {
        incr pads
        insert_buffer -buffer_cell $lead_buffer -load_pins [list [$memory getName]/A_CLK] \
            -buffer_name ${prefix}clock_lead_pad_$pads -net_name ${prefix}clock_lead_pad_net_$pads
        estimate_parasitics -placement
    }
    puts [format "%s: clock at %.3f ns after %d more buffers" [$memory getName] \
        [arrival $memory A_CLK max] $pads]
}
detailed_placement
estimate_parasitics -placement

# Register delay. Buffers go in under the root until every memory leads its
# earliest driving register by its slow aim at slow and its fast aim at
# fast, late against late and early against early. The aims are above the
# specification's 0.8 and 0.35 ns, for the derates and the routed wires.
proc worst_leads {} {
    global memories driving_registers lead_aims worst_lead_pin
    set worst_slow 1e30
    set worst_fast 1e30
    foreach memory $memories {
        lassign [dict get $lead_aims [$memory getName]] slow_aim fast_aim
        set memory_slow [arrival $memory A_CLK max]
        set memory_fast [arrival $memory A_CLK min]
        foreach pin [dict get $driving_registers [$memory getName]] {
            set over [expr {[get_property $pin arrival_max_rise] - $memory_slow - $slow_aim}]
            if {$over < $worst_slow} {
                set worst_slow $over
                set worst_lead_pin "[get_full_name $pin] before [$memory getName]"
            }
            set worst_fast [expr {min($worst_fast, [get_property $pin arrival_min_rise] - $memory_fast - $fast_aim)}]
        }
    }
    return [list $worst_slow $worst_fast]
}
set delay_stages 0
while {1} {
    lassign [worst_leads] worst_slow worst_fast
    puts [format "register delay of %d buffers: worst lead %+.3f ns from its aim at slow, %+.3f ns at fast, %s" \
        $delay_stages $worst_slow $worst_fast $worst_lead_pin]
    if {$worst_slow >= 0 && $worst_fast >= 0} break
    if {$delay_stages >= 24} {
        write_db $results/4_1_tree_failed.odb
        error "memory clock lead not reached with $delay_stages delay buffers"
    }
    set tree_loads {}
    foreach iterm [$root_buffer_net getITerms] {
        if {[$iterm isInputSignal] && ![string match clock_lead_trunk* [[$iterm getInst] getName]]} {
            lappend tree_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    incr delay_stages
    insert_buffer -buffer_cell $tree_root_buffer -load_pins $tree_loads \
        -buffer_name clock_register_delay_$delay_stages -net_name clock_register_delay_net_$delay_stages
    detailed_placement
    estimate_parasitics -placement
}

# The chains and the delay are hand-built, so later repairs keep them
foreach inst [$block getInsts] {
    if {[string match *clock_lead* [$inst getName]] || [string match clock_register_delay* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Port budgets and the memory leads now follow the built tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Leads at each corner from the hold paths into each memory
proc report_leads {} {
    global memories
    foreach corner {slow fast} {
        foreach memory $memories {
            set inputs [get_pins -of_objects [get_cells [$memory getName]] -filter "direction == input"]
            set lead 1e30
            set memory_clock 0
            foreach path [find_timing_paths -path_delay min -corner $corner -to $inputs \
                    -group_path_count 2000 -endpoint_path_count 1] {
                set launch [get_property [lindex [get_property $path points] 0] arrival]
                set memory_clock [expr {[$path target_clk_delay] * 1e9}]
                set lead [expr {min($lead, $launch - $memory_clock)}]
            }
            puts [format "lead %s %-28s memory clock %.3f ns, lead %.3f ns" $corner [$memory getName] \
                $memory_clock $lead]
        }
    }
}
report_clock_skew
report_clock_latency
report_leads
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $results/4_1_tree.odb
write_def $results/4_1_tree.def

# Setup, then hold at both corners. Hold into the memories needs a margin
# of about 0.1 ns, so every end gets it.
repair_timing -setup
repair_design_after_timing -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
report_leads
report_design_area
report_clock_skew
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_endpoint_slacks $results/4_2_cts.slacks.tsv

write_db $results/4_2_cts.odb
write_def $results/4_2_cts.def
write_verilog $results/4_2_cts.v
