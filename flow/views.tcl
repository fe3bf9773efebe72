# Hand-off views of the routed block, the abstract or one timing corner a session

set results $::env(PNR_RESULTS)
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set_thread_count $::env(PNR_THREADS)

if {$step eq "abstract"} {
    read_db $results/final.odb
    write_abstract_lef -bloat_occupied_layers $views/run/dmsc_abstract.lef

    # TopMetal1 holds only the supply straps, which stand in the abstract as
    # the VDD and VSS pins. Its whole-die obstruction is taken out, because
    # it would cover the straps where the chip's TopMetal2 rails land on them.
    set handle [open $views/run/dmsc_abstract.lef]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    set in_obs 0
    set skip 0
    set obstructed {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set skip 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer eq "TopMetal1"}]
            if {!$skip} {
                lappend obstructed $layer
            }
        }
        if {!$skip} {
            lappend kept $line
        }
    }
    if {$obstructed ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        error "abstract obstructs $obstructed, not Metal1 to Metal5"
    }
    set handle [open $views/dmsc.lef w]
    puts -nonewline $handle [join $kept \n]
    close $handle
} else {
    # Libraries of the corner
    # The kit's memories have no fast view at -40 C, so theirs at -55 C stands in.
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set memory_corners {
        slow_1p08V_125C slow_1p08V_125C
        typ_1p20V_25C typ_1p20V_25C
        fast_1p32V_m40C fast_1p32V_m55C
    }
    if {![dict exists $memory_corners $step]} {
        error "no corner $step"
    }
    define_corners $step
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$step.lib
    foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
        read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $memory_corners $step].lib
    }
    read_db $results/final.odb

    # The kit's min and max extraction rules come from another characterization
    # and give over twice the capacitance of its nominal rules, so every corner
    # takes the nominal extraction of the final stage.
    read_spef $results/final.spef

    # Functional constraints without the port drivers. write_timing_model
    # counts a driving cell into every arc, so the driver is left to the chip.
    set handle [open $::env(VIEWS_SDC)]
    set text [read $handle]
    close $handle
    set kept {}
    foreach line [split $text \n] {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            lappend kept $line
        }
    }
    set sdc $views/run/dmsc_func_$step.sdc
    set handle [open $sdc w]
    puts $handle [join $kept \n]
    close $handle
    if {[string first set_driving_cell [join $kept \n]] >= 0} {
        error "$sdc still sets a driving cell"
    }

    set ::clock_tree_built 1
    read_sdc $sdc

    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -library_name dmsc_$step -cell_name dmsc $views/dmsc_$step.lib
}
