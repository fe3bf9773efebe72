# Macro placement of the compact outline: the tile memories face band N
# with the solver and the sharpener, the line memories and three pan
# memories face band S, and the fourth pan memory faces band N from row B

set halo 40.0
set min_channel 80.0
set back_to_back_gap 40.0

source $flow_dir/macro_slots.tcl
check_pin_edges

# Slots, north to south: row, column, instance pattern, orientation.
# Slots B M and B E stay free, so band N reaches down to row C there.
set slots {
    A W u_tile_mem?u_tile0?u_macro  R0
    A M u_tile_mem?u_tile1?u_macro  R0
    A E u_tile_mem?u_tile2?u_macro  R0
    B W u_pan_delay?u_pan0?u_macro  MX
    C W u_pan_delay?u_pan1?u_macro  R0
    C M u_pan_delay?u_pan2?u_macro  R0
    C E u_pan_delay?u_pan3?u_macro  R0
    D W u_infill?u_line0?u_macro    MX
    D M u_infill?u_line1?u_macro    MX
    D E u_infill?u_line2?u_macro    MX
}
find_slots $slots

# Columns sized by row A, which is full
place_columns A

# Rows: D on the south edge and A on the north edge. Band S gets about
# band_s_height between macro edges, because band N also has the free
# slots of row B, and band N gets the rest.
set band_s_height 277.0
set row_y(D) $core_ly
set row_y(C) [snap [expr {$core_ly + [dict get $height DW] + $band_s_height}] $row_height $core_ly]
set row_y(B) [snap [expr {$row_y(C) + [dict get $height CW] + $back_to_back_gap + $row_height - 1e-3}] $row_height $core_ly]
set row_y(A) [snap [expr {$core_uy - [dict get $height AW]}] $row_height $core_ly]

# The bands as snapped to the rows
set band_s [expr {$row_y(C) - $row_y(D) - [dict get $height DW]}]
set band_n [expr {$row_y(A) - $row_y(B) - [dict get $height BW]}]
if {min($band_s, $band_n) < 2 * $halo + 40} {
    error [format "logic bands of %.1f and %.1f um leave no room between the halos" $band_s $band_n]
}

place_slots $slots
puts [format "channels %.1f and %.1f um, bands N %.1f and S %.1f um, free slots %.1f um high" \
    $channel_west $channel_east \
    [expr {$row_y(A) - $row_y(B) - [dict get $height BW]}] \
    [expr {$row_y(C) - $row_y(D) - [dict get $height DW]}] \
    [expr {$row_y(A) - $row_y(C) - [dict get $height CW]}]]

add_halos
block_between BW CW
