# Macro placement: four rows and three columns, every pin edge facing a logic band

set halo 40.0
set min_channel 80.0
set back_to_back_gap 40.0

source $flow_dir/macro_slots.tcl
check_pin_edges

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
find_slots $slots

# Columns sized by row C, which is full
place_columns C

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

place_slots $slots
puts [format "channels %.1f and %.1f um, bands N %.1f and S %.1f to %.1f um" \
    $channel_west $channel_east \
    [expr {$row_y(A) - $row_y(B) - [dict get $height BM]}] \
    [expr {$row_y(C) - $row_y(D) - [dict get $height DE]}] \
    [expr {$row_y(C) - $row_y(D) - [dict get $height DM]}]]

add_halos
foreach column {W M} {
    block_between B$column C$column
}
