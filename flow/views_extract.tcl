# Parasitics of one sign-off corner, extracted as the sign-off extracts them

source [file join [file dirname [file normalize [info script]]] views_kit.tcl]
set corner $::env(VIEWS_CORNER)

# The layout comes in as DEF, which this extractor reads, with the
# technology LEF's via resistance (20 ohm a cut on Via1 to Via4).
read_kit_abstracts
read_def $::env(VIEWS_PNR)/final.def
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts "cut [$layer getName] [$layer getResistance] ohm"
    }
}

# The kit's rules for this extractor are nominal only. Its minimum and
# maximum sets, written for another extractor, lie 11% below and above their
# own nominal set, so the slow corner takes 1.12 times the nominal
# capacitance and the fast corner 0.88 times, as in the sign-off. Resistance
# stays nominal. Those sets give about 2.5 times the capacitance of these
# rules, so they are never used directly.
set scales {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
if {![dict exists $scales $corner]} {
    error "no sign-off corner $corner"
}
set scale [dict get $scales $corner]
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if {$scale != 1.0} {
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
}
write_spef $::env(VIEWS_OUT)/dmsc_$corner.spef
