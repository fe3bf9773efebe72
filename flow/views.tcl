# Hand-off views of the routed block: the abstract and netlists, or one corner's timing model

source [file join [file dirname [file normalize [info script]]] views_kit.tcl]
set results $::env(VIEWS_PNR)
set views $::env(VIEWS_OUT)
set step $::env(VIEWS_STEP)
set_thread_count $::env(PNR_THREADS)

if {$step eq "abstract"} {
    read_db $results/final.odb
    write_verilog $views/dmsc.v
    write_verilog -include_pwr_gnd $views/dmsc_pg.v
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
    # One corner only, because with several loaded the fast view gets the
    # slow corner's clock-to-output
    define_corners $step
    foreach file [corner_libraries $step] {
        read_liberty $file
    }
    read_db $results/final.odb
    read_sdc $views/run/dmsc_func_${step}_model.sdc
    read_spef $views/dmsc_$step.spef

    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -library_name dmsc_$step -cell_name dmsc $views/dmsc_$step.lib
}
