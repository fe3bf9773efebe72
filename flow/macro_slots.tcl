# Memory slots: queries, pin edges, placement and halos, shared by the floorplans

proc find_macro {pattern} {
    global block sram_masters
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] in $sram_masters
                && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro query $pattern found [llength $found] instances"
    }
    return [lindex $found 0]
}

proc snap {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# The memories keep every signal pin on one long edge. We read which edge
# from the abstract, because the orientations depend on it.
proc check_pin_edges {} {
    global db sram_masters
    foreach name $sram_masters {
        set master [$db findMaster $name]
        set low 0
        set high 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box yMax] < [$master getHeight] / 10} { incr low } else { incr high }
                }
            }
        }
        if {$low == 0 || $high != 0} {
            error "$name: signal pins are not all on the bottom edge"
        }
        puts "$name: $low signal pin shapes on the bottom edge, so R0 faces them south and MX north"
    }
}

# Instances of the slot table, with their sizes
proc find_slots {slots} {
    global macros width height dbu
    set macros {}
    foreach {row column pattern orient} $slots {
        set inst [find_macro $pattern]
        dict set macros $row$column $inst
        dict set width $row$column [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        dict set height $row$column [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    }
}

proc place_slots {slots} {
    global macros column_x row_y dbu
    foreach {row column pattern orient} $slots {
        set inst [dict get $macros $row$column]
        $inst setOrient $orient
        $inst setLocation [expr {round($column_x($column) * $dbu)}] [expr {round($row_y($row) * $dbu)}]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "%s%s %-32s %s at %.2f %.2f" $row $column [$inst getName] $orient \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}

proc add_halos {} {
    global macros halo dbu core_lx core_ly core_ux core_uy
    foreach {slot inst} $macros {
        set box [$inst getBBox]
        set left [expr {max($core_lx, double([$box xMin]) / $dbu - $halo)}]
        set bottom [expr {max($core_ly, double([$box yMin]) / $dbu - $halo)}]
        set right [expr {min($core_ux, double([$box xMax]) / $dbu + $halo)}]
        set top [expr {min($core_uy, double([$box yMax]) / $dbu + $halo)}]
        create_blockage -region [list $left $bottom $right $top] -inst [$inst getName]
    }
}

# Between memories that stand back to back nothing faces a pin, so no logic goes there
proc block_between {upper_slot lower_slot} {
    global macros dbu
    set upper [[dict get $macros $upper_slot] getBBox]
    set lower [[dict get $macros $lower_slot] getBBox]
    create_blockage -region [list \
        [expr {double([$upper xMin]) / $dbu}] [expr {double([$lower yMax]) / $dbu}] \
        [expr {double([$upper xMax]) / $dbu}] [expr {double([$upper yMin]) / $dbu}]]
}

# Ports by pattern, and a memory's box in um, for the pin regions
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

proc box_um {inst} {
    global dbu
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

# Core box, and columns W and E flush with the core's edges and M halfway,
# sized by the macros of one row
proc place_columns {row} {
    global block dbu width site_width min_channel column_x channel_west channel_east
    global core_lx core_ly core_ux core_uy
    set core [$block getCoreArea]
    set core_lx [expr {double([$core xMin]) / $dbu}]
    set core_ly [expr {double([$core yMin]) / $dbu}]
    set core_ux [expr {double([$core xMax]) / $dbu}]
    set core_uy [expr {double([$core yMax]) / $dbu}]

    set column_x(W) $core_lx
    set column_x(E) [snap [expr {$core_ux - [dict get $width ${row}E]}] $site_width $core_lx]
    set column_x(M) [snap [expr {($column_x(W) + $column_x(E)) / 2}] $site_width $core_lx]
    set channel_west [expr {$column_x(M) - $column_x(W) - [dict get $width ${row}W]}]
    set channel_east [expr {$column_x(E) - $column_x(M) - [dict get $width ${row}M]}]
    if {min($channel_west, $channel_east) < $min_channel} {
        error [format "channels of %.1f and %.1f um, under %.0f um" $channel_west $channel_east $min_channel]
    }
}

# Port groups on their edges, each between two bounds along its edge, kept
# edge_margin um in from the macros' corners
proc place_port_groups {west east south} {
    set edge_margin 10
    foreach {ports side span} [list s_axis_* left $west {m_axis_* stat_*} right $east \
            {clk_pix rst_n clk_scan scan_*} bottom $south] {
        lassign $span low high
        set_io_pin_constraint -pin_names [port_names $ports] \
            -region [format "%s:%.2f-%.2f" $side [expr {$low + $edge_margin}] [expr {$high - $edge_margin}]]
    }
    place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
}
