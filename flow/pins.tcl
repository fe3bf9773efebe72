# Pins: input stream west at band S, output stream and status east at band N,
# clock, reset and test south between columns M and E

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

proc box_um {inst} {
    global dbu
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

lassign [box_um [dict get $macros CW]] - band_s_top
lassign [box_um [dict get $macros DW]] - - - band_s_bottom
lassign [box_um [dict get $macros AM]] - band_n_top
lassign [box_um [dict get $macros BM]] - - - band_n_bottom
lassign [box_um [dict get $macros DM]] - - gap_left
lassign [box_um [dict get $macros DE]] gap_right

set edge_margin 10
set_io_pin_constraint -pin_names [port_names s_axis_*] \
    -region [format "left:%.2f-%.2f" [expr {$band_s_bottom + $edge_margin}] [expr {$band_s_top - $edge_margin}]]
set_io_pin_constraint -pin_names [port_names {m_axis_* stat_*}] \
    -region [format "right:%.2f-%.2f" [expr {$band_n_bottom + $edge_margin}] [expr {$band_n_top - $edge_margin}]]
set_io_pin_constraint -pin_names [port_names {clk_pix rst_n clk_scan scan_*}] \
    -region [format "bottom:%.2f-%.2f" [expr {$gap_left + $edge_margin}] [expr {$gap_right - $edge_margin}]]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
