# Floorplan stage: outline, tracks, macros, pins, scan flops and power grid

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_abstracts
read_verilog $::env(PNR_NETLIST)
link_design dmsc
set_layer_parasitics
read_sdc $::env(PNR_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/scan_twins.tcl

# Core size from the netlist's area. Flops count as their scan twins,
# which replace them below, so that the starting utilization holds after the swap.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
if {[info exists ::env(PNR_CORE_SIZE)] && $::env(PNR_CORE_SIZE) ne ""} {
    lassign $::env(PNR_CORE_SIZE) core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $::env(PNR_UTILIZATION)}]
    set core_width [expr {sqrt($core_area * $::env(PNR_ASPECT))}]
    set core_height [expr {$core_width / $::env(PNR_ASPECT)}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# Margins of whole sites and rows, which are whole tracks too (0.48 and 0.42 um),
# so that rows, cell pins and tracks stay in step
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks from the kit's table
set handle [open $kit_pnr/sg13g2_stdcell/tracks.info]
set tracks {}
foreach line [split [read $handle] \n] {
    if {[llength $line] == 4} {
        lassign $line layer direction offset pitch
        dict set tracks $layer $direction [list $offset $pitch]
    }
}
close $handle
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {[lindex [dict get $tracks $layer X] 1] != 0.48 || [lindex [dict get $tracks $layer Y] 1] != 0.42} {
        error "kit tracks on $layer are not 0.48 by 0.42 um"
    }
}
dict for {layer pitches} $tracks {
    lassign [dict get $pitches X] x_offset x_pitch
    lassign [dict get $pitches Y] y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_flow_limits

# The release's own macro and pin placement
source $::env(PNR_MACROS)
source $::env(PNR_PINS)
source $flow_dir/scan_replace.tcl
source $flow_dir/power_grid.tcl

# Spare clusters of a release that has them
if {$::env(PNR_SPARE_PLAN) ne ""} {
    source $flow_dir/spares.tcl
    global_connect
}

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
