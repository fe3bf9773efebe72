# Kit views of the sign-off corners, for the hand-off views

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set view_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

# The sign-off times the cells with the flow platform's copy of their
# Liberty, an older release than the kit's own whose slow corner reads about
# 0.25 ns better on this block, so the views take that copy too. The kit has
# no fast memory view at -40 C, so the memories' at -55 C stands in.
proc corner_libraries {corner} {
    global kit_ref view_masters
    set memory_corners {
        slow_1p08V_125C slow_1p08V_125C
        typ_1p20V_25C typ_1p20V_25C
        fast_1p32V_m40C fast_1p32V_m55C
    }
    if {![dict exists $memory_corners $corner]} {
        error "no sign-off corner $corner"
    }
    set files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
    foreach master $view_masters {
        lappend files $kit_ref/sg13g2_sram/lib/${master}_[dict get $memory_corners $corner].lib
    }
    foreach file $files {
        if {![file readable $file]} {
            error "no Liberty file $file"
        }
    }
    return $files
}

proc read_kit_abstracts {} {
    global kit_ref view_masters
    read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach master $view_masters {
        read_lef $kit_ref/sg13g2_sram/lef/$master.lef
    }
}
