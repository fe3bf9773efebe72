# Release 1.1 ECO on the routed layout of release 1.0: the COLOUR_OFF register

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan_twins.tcl
set released $::env(ECO_RELEASED)
read_db $released/final.odb
set_layer_parasitics
set_flow_limits
set ::clock_tree_built 1
read_flow_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

# Start state
# Every released cell keeps its place: it is locked while the new cells are
# legalized, and its own status is given back afterwards.
remove_fillers
set released_status {}
foreach inst [$block getInsts] {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
}
set released_nets {}
foreach net [$block getNets] {
    dict set released_nets [$net getName] 1
}
set_routing_adjustments
global_route -start_incremental

# Nets whose pins change are routed again
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the released layout"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Loads of a net, antenna diodes aside
proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { incr count }
    }
    return $count
}

proc is_diode {inst} {
    string match sg13g2_antenna* [[$inst getMaster] getName]
}

# The nets that carry one signal: its driver's net and every net behind a
# chain of buffers on it
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && $output ni $nets} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

# Of a signal's nets, the one with a free load slot whose pins lie nearest
proc nearest_net {nets x y} {
    global fanout_limit
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[sink_count $net] >= $fanout_limit} continue
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        set best [split_net $nets $x $y]
    }
    return $best
}

# Where every net of a signal is at the fanout limit, the load nearest to
# (x, y) moves behind a new buffer, which then has room for more
set splits 0
proc split_net {nets x y} {
    global splits
    set best ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_diode $inst]
                    || [string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            lassign [centre $inst] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $iterm
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: the signal on [[lindex $nets 0] getName] has no load to move behind a buffer"
    }
    set net [$best getNet]
    incr splits
    set buffer [new_inst sg13g2_buf_2 eco1_split_$splits]
    set output [new_net eco1_split_net_$splits]
    [$buffer findITerm X] connect $output
    connect [$best getInst] [[$best getMTerm] getName] $output
    [$buffer findITerm A] connect $net
    touch $net
    $buffer setLocation {*}[lrange [[$best getInst] getLocation] 0 1]
    $buffer setPlacementStatus PLACED
    puts "eco: [$net getName] is at the fanout limit, so [[$best getInst] getName] moves behind [$buffer getName]"
    return $output
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# The patch: new gates and flops, and the next-state logic of the registers
# it changes, from the netlists of the released and the patched RTL
source $results/eco_patch.tcl

set added_cells {}
set new_nets {}
proc new_net {name} {
    global block new_nets
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend new_nets $net
    }
    return $net
}

proc new_inst {master name} {
    global block db added_cells
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL"} {
        error "eco: can't create $name"
    }
    lappend added_cells $inst
    return $inst
}

foreach cell $eco_new_cells {
    lassign $cell name master output_pin output_net inputs source
    set inst [new_inst $master $name]
    [$inst findITerm $output_pin] connect [new_net $output_net]
}
# Released flops keep the bus brackets of their names escaped, as the
# netlist reader stores them, and the new ones follow
foreach flop $eco_new_flops {
    lassign $flop name master like
    new_inst [dict get $scan_twins $master] [string map {[ \\[ ] \\]} $name]
}

# Connections to released signals wait for the new cells' places, so that
# each takes the nearest net of its signal. Until then a cell sits at the
# centre of the released cells it connects to.
set anchors {}
proc anchor {inst x y} {
    global anchors
    dict lappend anchors [$inst getName] [list $x $y]
}
# A new flop's output is joined at once. A released signal waits for the
# place, and anchors the cell meanwhile.
proc connect_signal {inst pin connection} {
    global pending released_status
    lassign $connection kind name output
    set source [find_inst $name]
    if {[dict exists $released_status [$source getName]]} {
        lappend pending [list $inst $pin $connection]
        anchor $inst {*}[centre $source]
        return
    }
    set net [[$source findITerm $output] getNet]
    if {$net eq "NULL"} {
        set net [new_net "eco1_[string map {[ _ ] _ . _ $ _} $name]_$output"]
        [$source findITerm $output] connect $net
    }
    [$inst findITerm $pin] connect $net
}

set pending {}
foreach cell $eco_new_cells {
    lassign $cell name master output_pin output_net inputs source
    set inst [find_inst $name]
    foreach {pin connection} $inputs {
        lassign $connection kind what
        switch $kind {
            new {
                [$inst findITerm $pin] connect [new_net $what]
            }
            signal {
                connect_signal $inst $pin $connection
            }
            port {
                set bterm [$block findBTerm $what]
                [$inst findITerm $pin] connect [$bterm getNet]
                touch [$bterm getNet]
            }
            default { error "eco: unknown connection $connection" }
        }
    }
}

# Registers whose next state changes, and the new flops' data
set freed {}
foreach rewire $eco_rewires {
    lassign $rewire name pin connection
    set inst [find_inst $name]
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL"} {
        lappend freed [$old getName]
    }
    lassign $connection kind what
    switch $kind {
        new {
            connect $inst $pin [new_net $what]
        }
        signal {
            [$inst findITerm $pin] disconnect
            connect_signal $inst $pin $connection
        }
        default { error "eco: unknown connection $connection" }
    }
}

# A new cell's place: the centre of its anchors and of the cells it drives
# or is driven by, repeated so that chains of new cells settle between them
set added_names [lmap inst $added_cells { $inst getName }]
proc is_added {inst} {
    global added_names
    expr {[$inst getName] in $added_names}
}
set places {}
foreach inst $added_cells {
    dict set places [$inst getName] {}
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added_cells {
        set points {}
        if {[dict exists $anchors [$inst getName]]} {
            set points [dict get $anchors [$inst getName]]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[is_added $neighbour]} {
                    set place [dict get $places [$neighbour getName]]
                    if {$place ne ""} { lappend points $place }
                } else {
                    lappend points [centre $neighbour]
                }
            }
        }
        if {[llength $points]} {
            set sx 0
            set sy 0
            foreach point $points {
                lassign $point px py
                set sx [expr {$sx + $px}]
                set sy [expr {$sy + $py}]
            }
            dict set places [$inst getName] [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
        }
    }
}
foreach inst $added_cells {
    set place [dict get $places [$inst getName]]
    if {$place eq ""} {
        error "eco: [$inst getName] connects to nothing placed"
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

# Colour mask
# The flag's copy sits among the 72 colour bits of the output register, and
# a gate in front of each bit's D pin clears it. The copy drives two buffers
# and they drive nine, each beside eight gates, within the fanout limit.
set flag [find_inst {colour_off_out$_DFF_PP0_}]
set colour_flops {}
foreach pixel {0 1} {
    for {set bit 12} {$bit < 48} {incr bit} {
        lappend colour_flops [find_inst "m_axis_tdata\[[expr {48 * $pixel + $bit}]\]\$_DFF_P_"]
    }
}
proc place_at_centre {inst members} {
    set sx 0
    set sy 0
    foreach member $members {
        lassign [centre $member] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    $inst setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
    $inst setPlacementStatus PLACED
}

place_at_centre $flag $colour_flops

set gates {}
foreach inst $colour_flops {
    regexp {\[(\d+)} [$inst getName] -> index
    set gate [new_inst sg13g2_nor2b_1 eco1_colour_gate_$index]
    set data [$inst findITerm D]
    set old [$data getNet]
    $data disconnect
    [$gate findITerm B_N] connect $old
    touch $old
    [$gate findITerm Y] connect [new_net eco1_colour_data_$index]
    $data connect [new_net eco1_colour_data_$index]
    $gate setLocation {*}[lrange [$inst getLocation] 0 1]
    $gate setPlacementStatus PLACED
    lappend gates [list [lindex [centre $inst] 1] [lindex [centre $inst] 0] $gate]
}

set leaves {}
set ordered [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $gates]] { lindex $item 2 }]
for {set group 0} {$group * $fanout_limit < [llength $ordered]} {incr group} {
    set members [lrange $ordered [expr {$group * $fanout_limit}] [expr {($group + 1) * $fanout_limit - 1}]]
    set leaf [new_inst sg13g2_buf_2 eco1_colour_leaf_$group]
    [$leaf findITerm X] connect [new_net eco1_colour_flag_leaf_$group]
    foreach gate $members {
        [$gate findITerm A] connect [new_net eco1_colour_flag_leaf_$group]
    }
    place_at_centre $leaf $members
    lappend leaves $leaf
}
set flag_net [new_net eco1_colour_flag]
[$flag findITerm Q] connect $flag_net
set halves [expr {([llength $leaves] + 1) / 2}]
foreach branch {0 1} {
    set members [lrange $leaves [expr {$branch * $halves}] [expr {($branch + 1) * $halves - 1}]]
    set middle [new_inst sg13g2_buf_4 eco1_colour_branch_$branch]
    [$middle findITerm A] connect $flag_net
    [$middle findITerm X] connect [new_net eco1_colour_flag_branch_$branch]
    foreach leaf $members {
        [$leaf findITerm A] connect [new_net eco1_colour_flag_branch_$branch]
    }
    place_at_centre $middle $members
}

# Released signals, each from its nearest net
foreach item $pending {
    lassign $item inst pin connection
    lassign $connection kind name output
    set driver [[find_inst $name] findITerm $output]
    set net [$driver getNet]
    if {$net eq "NULL"} {
        set net [new_net "eco1_[string map {[ _ ] _ . _ $ _} $name]_$output"]
        $driver connect $net
    }
    lassign [centre $inst] x y
    connect $inst $pin [nearest_net [buffered_nets $net] $x $y]
}

# New flops: clock and reset from the nearest released flop on the same
# clock or reset, scan enable from the nearest scan flop
set scan_masters [dict values $scan_twins]
set new_flops {}
foreach flop $eco_new_flops {
    lassign $flop name master like
    set inst [find_inst $name]
    lappend new_flops $inst
    lassign [centre $inst] x y
    foreach pin {CLK RESET_B} {
        set nets {}
        foreach other [dict get $like $pin] {
            set net [[[find_inst $other] findITerm $pin] getNet]
            if {$net ni $nets} { lappend nets $net }
        }
        connect $inst $pin [nearest_net $nets $x $y]
    }
}
set handle [open $results/eco_flops.txt w]
foreach inst $new_flops {
    puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle

set enable_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && $inst ni $new_flops} {
        set net [[$inst findITerm SCE] getNet]
        if {$net ni $enable_nets} { lappend enable_nets $net }
    }
}
foreach inst $new_flops {
    connect $inst SCE [nearest_net $enable_nets {*}[centre $inst]]
}

# Scan: each new flop joins the chain that passes nearest, before the flop
# it finds there. The first goes to a shorter chain, so that the chains end
# within one flop of each other.
proc scan_successor {net} {
    # The scan flop whose SCD the net reaches, through buffers, delay cells
    # and pairs of inverters
    set nets [list [list $net 0]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
                return $iterm
            }
            if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv* $master]}]]
                    }
                }
            }
        }
    }
    return ""
}
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set links {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[set scd [scan_successor $net]] ne ""} {
        lappend links $scd
        set net [[[$scd getInst] findITerm Q] getNet]
    }
    dict set chains $chain $links
    puts "eco: scan chain $chain holds [llength $links] flops"
}
set waiting $new_flops
while {[llength $waiting]} {
    set shortest [tcl::mathfunc::min {*}[lmap {chain links} $chains { llength $links }]]
    set best ""
    foreach candidate $waiting {
        lassign [centre $candidate] x y
        foreach {chain links} $chains {
            if {[llength $links] != $shortest} continue
            foreach scd $links {
                lassign [centre [$scd getInst]] px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $candidate $chain $scd]
                    set best_distance $distance
                }
            }
        }
    }
    lassign $best inst chain scd
    set waiting [lsearch -all -inline -not -exact $waiting $inst]
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [new_net "eco1_scan_[string map {[ _ ] _ . _ $ _} [$inst getName]]"]
        [$inst findITerm Q] connect $output
    }
    connect $inst SCD [$scd getNet]
    connect [$scd getInst] SCD $output
    set links [dict get $chains $chain]
    set position [lsearch -exact $links $scd]
    dict set chains $chain [linsert $links $position [$inst findITerm SCD]]
    puts [format "eco: %s joins scan chain %d before %s, %.0f um away" [$inst getName] $chain \
        [[$scd getInst] getName] [expr {double($best_distance) / $dbu}]]
}
foreach {chain links} $chains {
    puts "eco: scan chain $chain now holds [llength $links] flops"
}

# The flag's long wire
# From the decoder to the copy beside the output register the wire runs
# about 2.5 mm, up the channel west of the tile memories and east along the
# band under the top pan-delay row. Repeaters every 600 um keep its slew and
# load within the limits.
set flag_source [[find_inst {u_seq.colour_off$_DFFE_PP0P_}] findITerm Q]
set flag_sink [$flag findITerm D]
set wire [$flag_sink getNet]
if {$wire ne [$flag_source getNet]} {
    error "eco: the flag's copy is not driven by the active flag"
}
lassign [centre [$flag_source getInst]] x0 y0
lassign [centre $flag] x1 y1
set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
set repeater_pitch [expr {600 * $dbu}]
set repeaters [expr {int(ceil(double($length) / $repeater_pitch)) - 1}]
set previous $wire
for {set index 1} {$index <= $repeaters} {incr index} {
    set along [expr {$length * $index / ($repeaters + 1)}]
    if {$along <= abs($y1 - $y0)} {
        set x $x0
        set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
        set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
        set y $y1
    }
    set repeater [new_inst sg13g2_buf_4 eco1_flag_repeater_$index]
    [$repeater findITerm A] connect $previous
    set previous [new_net eco1_flag_wire_$index]
    [$repeater findITerm X] connect $previous
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
}
$flag_sink disconnect
$flag_sink connect $previous
puts [format "eco: flag wire of %.0f um with %d repeaters" [expr {double($length) / $dbu}] $repeaters]

# Released logic that no register reads any more
set removed {}
proc sweep {name} {
    global block removed
    set net [$block findNet $name]
    if {$net eq "NULL" || [sink_count $net] > 0} return
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_diode $inst]} {
            lappend removed "[$inst getName] $master"
            odb::dbInst_destroy $inst
            continue
        }
        if {![$iterm isOutputSignal] || [regexp {^sg13g2_(s?df|dl|.*lgcp|tie)} $master]
                || ![string match sg13g2_* $master]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [[$input getNet] getName]
            }
        }
        lappend removed "[$inst getName] $master"
        odb::dbInst_destroy $inst
    }
    touch $net
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
    }
    foreach input $inputs {
        touch [$block findNet $input]
        sweep $input
    }
}
foreach net $freed {
    sweep $net
}
set handle [open $results/eco_removed.txt w]
puts $handle [join [lsort $removed] \n]
close $handle
puts "eco: [llength $removed] released cells removed, listed in eco_removed.txt"

# Legalize the new cells only, with every released cell locked
proc legalize_new_cells {} {
    global block released_status
    foreach inst [$block getInsts] {
        if {[dict exists $released_status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    check_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $released_status $name]} {
            $inst setPlacementStatus [dict get $released_status $name]
        }
    }
    global_connect
}
legalize_new_cells

# Sizing of the new logic
# The patch's gates come from synthesis at their smallest, and some now drive
# long wires. Every released cell and net is held while the repair runs, and
# so are the flag's repeaters and tree as planned, so that only the
# decoder's new gates are sized or buffered.
set planned {eco1_colour_* eco1_flag_*}
proc is_planned {name} {
    global planned
    foreach pattern $planned {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
foreach inst [$block getInsts] {
    if {[dict exists $released_status [$inst getName]]} {
        $inst setDoNotTouch 1
    } elseif {[is_planned [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}
foreach net [$block getNets] {
    if {[dict exists $released_nets [$net getName]] || [is_planned [$net getName]]} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 1.0
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
legalize_new_cells

set handle [open $results/eco_added.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $released_status [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts $handle [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
close $handle

# Incremental global route of the changed nets
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [dict size $touched] nets changed their pins, $rerouted of them had wires"
global_route -end_incremental -verbose -congestion_report_file $results/eco_congestion.rpt

# Antennas, on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 20
global_connect
check_placement

# Figures at global route: the worst paths, and the flag's path into the
# output register
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -through [get_pins -of_objects [get_nets eco1_colour_flag*]] -path_delay max -corner slow
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/5_1_global_route.odb
write_def $results/5_1_global_route.def

# Detailed route
detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1
check_antennas

# The hold stage after this one may only work on the ECO's own nets
foreach inst [$block getInsts] {
    if {[dict exists $released_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[dict exists $released_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}
write_db $results/5_2_route.odb
write_def $results/5_2_route.def

set_extraction_via_resistance
extract_parasitics -ext_model_file $kit_pnr/openrcx/IHP_rcx_patterns.rules
write_spef $results/5_2_route.spef
