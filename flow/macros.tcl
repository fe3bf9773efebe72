# Macro placement: four rows and three columns, every pin edge facing a logic band

set halo 40.0
set min_channel 80.0
set back_to_back_gap 40.0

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
# from the abstract, because the orientations below depend on it.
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

# Slots, north to south: row, column, instance pattern, orientation
set slots {
    A W u_pan_delay?u_pan0?u_macro  R0
    A M u_pan_delay?u_pan1?u_macro  R0
    B W u_pan_delay?u_pan2?u_macro  MX
    B M u_pan_delay?u_pan3?u_macro  MX
    C W u_infill?u_line0?u_macro    R0
    C M u_tile_mem?u_tile0?u_macro  R0
    C E u_tile_mem?u_tile1?u_macro  R0
    D W u_infill?u_line1?u_macro    MX
    D M u_infill?u_line2?u_macro    MX
    D E u_tile_mem?u_tile2?u_macro  MX
}
set macros {}
foreach {row column pattern orient} $slots {
    set inst [find_macro $pattern]
    dict set macros $row$column $inst
    dict set width $row$column [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    dict set height $row$column [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Columns: W and E flush with the core's edges, M halfway
set column_x(W) $core_lx
set column_x(E) [snap [expr {$core_ux - [dict get $width CE]}] $site_width $core_lx]
set column_x(M) [snap [expr {($column_x(W) + $column_x(E)) / 2}] $site_width $core_lx]
set channel_west [expr {$column_x(M) - $column_x(W) - [dict get $width CW]}]
set channel_east [expr {$column_x(E) - $column_x(M) - [dict get $width CM]}]
if {min($channel_west, $channel_east) < $min_channel} {
    error [format "channels of %.1f and %.1f um, under %.0f um" $channel_west $channel_east $min_channel]
}

# Rows: D on the south edge and A on the north edge. The height left over
# goes half to band N and half to band S, measured where column E is tallest.
set stack [expr {[dict get $height DE] + [dict get $height CE] + $back_to_back_gap
                 + [dict get $height BM] + [dict get $height AM]}]
set band [expr {($core_uy - $core_ly - $stack) / 2}]
if {$band < 2 * $halo + 40} {
    error [format "logic bands of %.1f um leave no room between the halos" $band]
}
set row_y(D) $core_ly
set row_y(C) [snap [expr {$core_ly + [dict get $height DE] + $band}] $row_height $core_ly]
set row_y(B) [snap [expr {$row_y(C) + [dict get $height CE] + $back_to_back_gap + $row_height - 1e-3}] $row_height $core_ly]
set row_y(A) [snap [expr {$core_uy - [dict get $height AM]}] $row_height $core_ly]

foreach {row column pattern orient} $slots {
    set inst [dict get $macros $row$column]
    $inst setOrient $orient
    $inst setLocation [expr {round($column_x($column) * $dbu)}] [expr {round($row_y($row) * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%s%s %-32s %s at %.2f %.2f" $row $column [$inst getName] $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts [format "channels %.1f and %.1f um, bands N %.1f and S %.1f to %.1f um" \
    $channel_west $channel_east \
    [expr {$row_y(A) - $row_y(B) - [dict get $height BM]}] \
    [expr {$row_y(C) - $row_y(D) - [dict get $height DE]}] \
    [expr {$row_y(C) - $row_y(D) - [dict get $height DM]}]]

# Halos
foreach {slot inst} $macros {
    set box [$inst getBBox]
    set left [expr {max($core_lx, double([$box xMin]) / $dbu - $halo)}]
    set bottom [expr {max($core_ly, double([$box yMin]) / $dbu - $halo)}]
    set right [expr {min($core_ux, double([$box xMax]) / $dbu + $halo)}]
    set top [expr {min($core_uy, double([$box yMax]) / $dbu + $halo)}]
    create_blockage -region [list $left $bottom $right $top] -inst [$inst getName]
}

# Between the back-to-back rows B and C nothing faces a pin, so no logic goes there
foreach column {W M} {
    set upper [[dict get $macros B$column] getBBox]
    set lower [[dict get $macros C$column] getBBox]
    create_blockage -region [list \
        [expr {double([$upper xMin]) / $dbu}] [expr {double([$lower yMax]) / $dbu}] \
        [expr {double([$upper xMax]) / $dbu}] [expr {double([$upper yMin]) / $dbu}]]
}

