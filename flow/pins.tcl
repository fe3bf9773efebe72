# Pins: input stream west at band S, output stream and status east at band N,
# clock, reset and test south between columns M and E

lassign [box_um [dict get $macros CW]] - band_s_top
lassign [box_um [dict get $macros DW]] - - - band_s_bottom
lassign [box_um [dict get $macros AM]] - band_n_top
lassign [box_um [dict get $macros BM]] - - - band_n_bottom
lassign [box_um [dict get $macros DM]] - - gap_left
lassign [box_um [dict get $macros DE]] gap_right

place_port_groups [list $band_s_bottom $band_s_top] [list $band_n_bottom $band_n_top] [list $gap_left $gap_right]
