# Technology set-up from the installed kit, sourced by every stage

set flow_dir [file dirname [file normalize [info script]]]
set results $::env(PNR_RESULTS)
set kit $::env(PDK_ROOT)/ihp-sg13g2
set cell_dir $kit/libs.ref/sg13g2_stdcell
set sram_dir $kit/libs.ref/sg13g2_sram
set kit_pnr $kit/libs.tech/librelane
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

set_thread_count $::env(PNR_THREADS)

# Corners
define_corners slow fast
read_liberty -corner slow $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Abstracts, for the first stage only; later stages read them from the database
proc read_abstracts {} {
    global cell_dir sram_dir sram_masters
    read_lef $cell_dir/lef/sg13g2_tech.lef
    read_lef $cell_dir/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/$master.lef
    }
}

# Wire parasitics for estimates, once a database is loaded. The kit's flow
# set-up holds values fitted to extraction for each layer, so we take them
# from there rather than the sheet values of the LEF.
proc set_layer_parasitics {} {
    global kit_pnr
    set handle [open $kit_pnr/config.tcl]
    set text [read $handle]
    close $handle
    set layers {}
    foreach {line layer kind value} [regexp -all -inline -line \
            {^dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)} $text] {
        dict set layers $layer $kind $value
    }
    foreach {line via value} [regexp -all -inline -line \
            {^dict set ::env\(VIAS_R\) "\*" (\S+) res (\S+)} $text] {
        if {[string match Via* $via]} {
            set_layer_rc -via $via -resistance $value
        }
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        if {![dict exists $layers $layer res] || ![dict exists $layers $layer cap]} {
            error "kit set-up gives no wire values for $layer"
        }
        set_layer_rc -layer $layer \
            -resistance [dict get $layers $layer res] \
            -capacitance [dict get $layers $layer cap]
    }

    # Estimates: horizontal runs on Metal3, vertical on Metal2
    foreach kind {-signal -clock} {
        set_wire_rc $kind \
            -h_resistance [dict get $layers Metal3 res] -h_capacitance [dict get $layers Metal3 cap] \
            -v_resistance [dict get $layers Metal2 res] -v_capacitance [dict get $layers Metal2 cap]
    }
}

# Routing layers and barred cells, once the tracks exist
proc set_flow_limits {} {
    global kit_pnr
    # TopMetal2 is left to the chip, TopMetal1 carries only the grid
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

    set handle [open $kit_pnr/sg13g2_stdcell/pnr_exclude.cells]
    set barred [split [string trim [read $handle]]]
    close $handle
    set_dont_use $barred
}

# Constraints of the layout. The functional SDC holds scan_en low, but the
# layout leaves it free, timed as an input at the pixel clock, so that its
# buffer tree and the hold of the shift paths are built and repaired here.
proc read_flow_constraints {} {
    read_sdc $::env(PNR_SDC)
    unset_case_analysis [get_ports scan_en]

    # A faster grade leaves scan_en's setup at the pixel clock out. Sign-off
    # holds it low in functional mode and times its setup at clk_scan in
    # shift mode, while its 4.9 ns outside delay leaves an 8.0 ns pixel clock
    # too little for the tree to the memory enables. Its hold stays timed.
    if {[info exists ::env(PNR_SCAN_EN_HOLD_ONLY)] && $::env(PNR_SCAN_EN_HOLD_ONLY)} {
        set_false_path -setup -from [get_ports scan_en]
    }
}

# Global-route capacity, set before global placement as well, so that the
# placer sees the room for wires that the router will have. Metal2 is kept
# light, since crowding it slows the detailed route most, and the memories
# close Metal1 to Metal4 over two fifths of the core.
proc set_routing_adjustments {} {
    set_global_routing_layer_adjustment Metal2 $::env(PNR_METAL2_ADJUSTMENT)
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# Via resistance for extraction of the routed wires. The kit's set-up gives
# the vias a tenth of the technology LEF's resistance per cut, which the
# sign-off extracts with, so the LEF's values go back in before each
# extraction.
proc set_extraction_via_resistance {} {
    global cell_dir
    set handle [open $cell_dir/lef/sg13g2_tech.lef]
    set text [read $handle]
    close $handle
    set cuts 0
    set layer ""
    foreach line [split $text \n] {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            incr cuts
        } elseif {[regexp {^END\s} $line]} {
            set layer ""
        }
    }
    if {$cuts == 0} {
        error "no cut resistance in the technology LEF"
    }
    puts "via resistance of $cuts cut layers from the technology LEF"
}


# Worst setup slack of each endpoint at slow, with its start, for the path
# classes of a stage (scripts/flow_classes.py)
proc write_endpoint_slacks {file} {
    set handle [open $file w]
    puts $handle "slack\tstart\tend"
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $handle [format "%.3f\t%s\t%s" [get_property $path slack] $start $end]
    }
    close $handle
}

# Slew, load and fanout again after a setup repair. At 8.0 ns the setup
# repair strings rebuffer cells that drive up to 12 pins (the kit allows 8),
# so release 2.1 repairs them, then takes back setup by sizing alone, which
# adds no such buffers (PNR_REPAIR_DESIGN_AFTER_TIMING). The repair also
# builds trees of single-strength inverters into the flops' reset pins,
# whose long nets the sign-off's extraction reads up to 2% over the slew
# limit, so each driver of a reset pin gets at least double strength.
proc repair_design_after_timing {parasitics} {
    if {![info exists ::env(PNR_REPAIR_DESIGN_AFTER_TIMING)] || !$::env(PNR_REPAIR_DESIGN_AFTER_TIMING)} {
        return
    }
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -skip_buffering -skip_gate_cloning

    set db [ord::get_db]
    set resized 0
    foreach net [[ord::get_db_block] getNets] {
        set driver ""
        set reset_loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
                incr reset_loads
            }
        }
        if {$driver eq "" || !$reset_loads || [$driver isDoNotTouch]} continue
        if {[regexp {^sg13g2_(inv|buf)_1$} [[$driver getMaster] getName] -> kind]} {
            $driver swapMaster [$db findMaster sg13g2_${kind}_2]
            incr resized
        }
    }
    puts "$resized single-strength drivers of reset pins made double"
    estimate_parasitics $parasitics
}
