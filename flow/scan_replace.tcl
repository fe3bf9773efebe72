# Scan flops: every flop but a synchronizer's first stage becomes its scan twin

set scan_enable [[$block findBTerm scan_en] getNet]
set reset_port [[$block findBTerm rst_n] getNet]

# A synchronizer's first stage is cleared straight from the reset pin and
# samples a constant. A chain through it would give the crossing a second
# source, so it stays a plain flop.
proc is_first_stage {inst} {
    global reset_port
    set reset [$inst findITerm RESET_B]
    set data [$inst findITerm D]
    if {$reset eq "NULL" || [$reset getNet] ne $reset_port} { return 0 }
    set net [$data getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue
    if {[is_first_stage $inst]} {
        lappend kept [$inst getName]
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $name]]
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }

    # Until the chains are stitched, each flop shifts its own output
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${inst_name}_scan"]
    }
    [$inst findITerm SCD] connect [$output getNet]
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] kept plain: $kept"
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?df|dl[hl])} $name] && $name ni [dict values $scan_twins]
            && [$inst getName] ni $kept} {
        error "scan: [$inst getName] ($name) has no scan twin"
    }
}
