# Pins of the compact outline on release 1.0's edges: input stream west at
# band S, output stream and status east where the free slot B E opens band N,
# clock, reset and test south between columns M and E

lassign [box_um [dict get $macros CW]] - band_s_top
lassign [box_um [dict get $macros DW]] - - - band_s_bottom
lassign [box_um [dict get $macros AE]] - east_top
lassign [box_um [dict get $macros CE]] - - - east_bottom
lassign [box_um [dict get $macros DM]] - - gap_left
lassign [box_um [dict get $macros DE]] gap_right

place_port_groups [list $band_s_bottom $band_s_top] [list $east_bottom $east_top] [list $gap_left $gap_right]
