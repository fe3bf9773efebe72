# Scan chains: eight chains of equal length, stitched in placement order

set chain_count 8
set scan_masters [dict values $scan_twins]
set flops {}
set spares 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {$::env(PNR_SPARE_PREFIX) ne "" && [string match $::env(PNR_SPARE_PREFIX)* [$inst getName]]} {
        incr spares
        continue
    }
    lappend flops $inst
}
if {$spares} {
    puts "scan: $spares spare flops stay off the chains"
}

# Every scan flop must see the same clock root on the same edge, so that
# a chain never crosses clocks and needs no lockup latch.
proc clock_root {iterm} {
    set inverted 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return unconnected }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] { return "[$bterm getName] $inverted" }
            return undriven
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_* { set iterm [$inst findITerm A] }
            sg13g2_inv_* {
                set iterm [$inst findITerm A]
                set inverted [expr {!$inverted}]
            }
            sg13g2_*lgcp_1 { set iterm [$inst findITerm CLK] }
            default { return "[$inst getName] $inverted" }
        }
    }
}
set roots {}
foreach flop $flops {
    dict incr roots [clock_root [$flop findITerm CLK]]
}
if {[dict size $roots] != 1} {
    error "scan: flops see several clock roots or edges, so chains would need lockup latches: $roots"
}
lassign [lindex [dict keys $roots] 0] root inverted
puts "scan: every flop is clocked from $root on the [expr {$inverted ? "falling" : "rising"}] edge, so no lockup latch is needed"

# Placement order along a Hilbert curve over the die
proc hilbert_index {side x y} {
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}
set die [$block getDieArea]
set side 256
set bin [expr {double(max([$die dx], [$die dy])) / $side}]
set keyed {}
foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {int(([$box xMin] + [$box xMax]) / 2 / $bin)}]
    set y [expr {int(([$box yMin] + [$box yMax]) / 2 / $bin)}]
    lappend keyed [list [hilbert_index $side $x $y] $flop]
}
set ordered [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]

proc distance {inst bterm} {
    set box [$inst getBBox]
    set pin [$bterm getBBox]
    expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}
}

# Buffers or ties left without a load once a port is taken from them
proc remove_dead_drivers {net} {
    global block
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} continue
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [$term getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dead_drivers $input }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Stitching
set total [llength $flops]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $ordered $first $last]
    set first [expr {$last + 1}]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[distance [lindex $members end] $scan_in] < [distance [lindex $members 0] $scan_in]} {
        set members [lreverse $members]
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $members {
        set data [$flop findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$flop findITerm Q] getNet]
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL"} {
        remove_dead_drivers $old
    }
    puts "scan: chain $chain has [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
