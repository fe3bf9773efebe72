# Spare cell clusters, placed and fixed before global placement

source $::env(PNR_SPARE_PLAN)
set spare_prefix $::env(PNR_SPARE_PREFIX)
set spare_inputs {
    sg13g2_sdfrbpq_1 {D SCD SCE RESET_B}
    sg13g2_slgcp_1   {GATE SCE}
    sg13g2_mux2_1    {A0 A1 S}
    sg13g2_nand2_1   {A B}
    sg13g2_nor2_1    {A B}
    sg13g2_nand3_1   {A B C}
    sg13g2_a21oi_1   {A1 A2 B1}
    sg13g2_o21ai_1   {A1 A2 B1}
    sg13g2_xor2_1    {A B}
    sg13g2_xnor2_1   {A B}
    sg13g2_inv_2     {A}
    sg13g2_buf_4     {A}
}
set spare_tied_high {sg13g2_nand2_1 sg13g2_nand3_1 sg13g2_a21oi_1 sg13g2_o21ai_1}
set spare_tie_fanout 8

# The cluster gates hang on the pixel clock where the memories do, ahead of the tree
set spare_clock ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set spare_clock [[$inst findITerm A_CLK] getNet]
        break
    }
}
if {$spare_clock eq "" || $spare_clock eq "NULL"} {
    error "spares: no memory clock net to hang the cluster gates on"
}

set rows_at {}
foreach row [$block getRows] {
    dict lappend rows_at [lindex [$row getOrigin] 1] $row
}

proc spare_cell {master name} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "spares: can't create $name ($master)"
    }
    return $inst
}

proc spare_net {name} {
    global block spare_nets
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    lappend spare_nets $net
    return $net
}

set spare_count 0
set spare_area 0.0
set spare_nets {}
foreach cluster $spare_clusters {
    lassign $cluster name mix x_um y_um row_count cells
    set base ${spare_prefix}${name}

    # Cells in their row order, loads of the ties kept beside each other
    set order {}
    set flops {}
    set gate ""
    dict for {master count} $cells {
        for {set i 0} {$i < $count} {incr i} {
            set inst [spare_cell $master ${base}_[string range $master 7 end]_$i]
            lappend order $inst
            if {$master eq "sg13g2_sdfrbpq_1"} { lappend flops $inst }
            if {$master eq "sg13g2_slgcp_1"} { set gate $inst }
        }
    }
    if {$gate eq "" || ![llength $flops]} {
        error "spares: cluster $name has no clock gate or no flop"
    }

    # Cluster clock: the gate is a sink of the pixel clock, its flops are its loads
    [$gate findITerm CLK] connect $spare_clock
    set gated [spare_net ${base}_clock]
    [$gate findITerm GCLK] connect $gated
    foreach flop $flops {
        [$flop findITerm CLK] connect $gated
    }

    # Ties, none with more than spare_tie_fanout loads, each placed after its last load
    set placed_order {}
    set ties {lo 0 hi 0}
    set loads {lo 0 hi 0}
    set tie_net {lo "" hi ""}
    set pending {lo {} hi {}}
    foreach inst $order {
        set master [[$inst getMaster] getName]
        set level [expr {$master in $spare_tied_high ? "hi" : "lo"}]
        lappend placed_order $inst
        foreach pin [dict get $spare_inputs $master] {
            if {[dict get $tie_net $level] eq "" || [dict get $loads $level] == $spare_tie_fanout} {
                set number [dict get $ties $level]
                dict incr ties $level
                set tie [spare_cell [expr {$level eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}] ${base}_tie${level}_$number]
                set net [spare_net ${base}_${level}_$number]
                [$tie findITerm [expr {$level eq "hi" ? "L_HI" : "L_LO"}]] connect $net
                dict set tie_net $level $net
                dict set loads $level 0
                dict set pending $level [concat [dict get $pending $level] $tie]
            }
            [$inst findITerm $pin] connect [dict get $tie_net $level]
            dict incr loads $level
        }
        # A tie whose group is complete goes in beside its loads
        foreach other {lo hi} {
            set waiting [dict get $pending $other]
            if {[llength $waiting] && ([dict get $loads $other] == $spare_tie_fanout || $inst eq [lindex $order end])} {
                lappend placed_order {*}$waiting
                dict set pending $other {}
            }
        }
    }
    foreach other {lo hi} {
        lappend placed_order {*}[dict get $pending $other]
    }

    # Rows: the cells are shared out in row order, left to right
    set width_total 0
    foreach inst $placed_order {
        incr width_total [[$inst getMaster] getWidth]
    }
    set row_target [expr {double($width_total) / $row_count}]
    set x0 [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set row_index 0
    set x $x0
    set spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst $placed_order {
        set width [[$inst getMaster] getWidth]
        if {$x - $x0 + $width / 2.0 > $row_target && $x > $x0 && $row_index < $row_count - 1} {
            incr row_index
            set x $x0
        }
        set spare_y [expr {$y + $row_index * $spare_row_height}]
        if {![dict exists $rows_at $spare_y]} {
            error "spares: cluster $name has no row at [expr {double($spare_y) / $dbu}] um"
        }
        set row ""
        foreach candidate [dict get $rows_at $spare_y] {
            set box [$candidate getBBox]
            if {[$box xMin] <= $x && $x + $width <= [$box xMax]} { set row $candidate }
        }
        if {$row eq ""} {
            error "spares: [$inst getName] at [expr {double($x) / $dbu}] [expr {double($spare_y) / $dbu}] um is off the rows"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $spare_y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr x $width
        incr spare_count
        set spare_area [expr {$spare_area + double($width) * $spare_row_height / $dbu / $dbu}]
    }
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts [format "spares: %d clusters, %d cells, %.0f um2" [llength $spare_clusters] $spare_count $spare_area]
