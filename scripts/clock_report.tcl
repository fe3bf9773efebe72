# Clock insertion delay, skew and memory clock leads, one mode and corner a session

set corner $::env(CLOCK_REPORT_CORNER)
set mode $::env(CLOCK_REPORT_MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $::env(CLOCK_REPORT_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${master}_$memory_corner($corner).lib
}
read_verilog $::env(CLOCK_REPORT_NETLIST)
link_design $::env(CLOCK_REPORT_TOP)
read_spef $::env(CLOCK_REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)

set clock [lindex [all_clocks] 0]
puts "mode $mode corner $corner clock [get_name $clock]"

# Memories and registers
set memories [get_cells * -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $memories] == 0} {
    error "no memories in the netlist"
}
set memory_names {}
foreach memory $memories {
    lappend memory_names [get_full_name $memory]
}
# Spare flops sit behind cluster gates that are held shut, so they see no
# edge. A spare that a metal fix has used, behind a gate it opened, is timed.
proc clocked {pin} {
    set value [get_property $pin arrival_max_rise]
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

set spare_prefix $::env(CLOCK_REPORT_SPARE_PREFIX)
set register_clocks {}
set spares 0
foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$spare_prefix ne "" && [string match $spare_prefix* $cell] && ![clocked $pin]} {
        incr spares
    } elseif {$cell ni $memory_names} {
        lappend register_clocks $pin
    }
}
if {$spares} {
    puts "spare flops left out: $spares"
}

proc arrival {pin edge} {
    set value [get_property $pin arrival_${edge}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# Insertion delay and skew over the registers, late arrivals
set count 0
set total 0.0
set earliest 1e30
set latest -1e30
foreach pin $register_clocks {
    set late [arrival $pin max]
    set total [expr {$total + $late}]
    set earliest [expr {min($earliest, $late)}]
    set latest [expr {max($latest, $late)}]
    incr count
}
puts [format "registers %d insertion_min %.3f insertion_mean %.3f insertion_max %.3f skew %.3f" \
    $count $earliest [expr {$total / $count}] $latest [expr {$latest - $earliest}]]

# Each memory's clock against the registers that drive its inputs: the
# lead is their earliest early arrival less the memory's late arrival
foreach memory $memories {
    set name [get_full_name $memory]
    set inputs [get_pins -of_objects $memory -filter "direction == input"]
    set drivers {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]
                && [get_full_name [get_cells -of_objects $pin]] ni $memory_names} {
            lappend drivers $pin
        }
    }
    if {[llength $drivers] == 0} {
        error "$name has no driving registers"
    }
    set memory_clock [arrival [get_pins $name/A_CLK] max]
    set first 1e30
    foreach pin $drivers {
        set first [expr {min($first, [arrival $pin min])}]
    }
    puts [format "memory %s clock %.3f registers %d earliest %.3f lead %.3f" \
        $name $memory_clock [llength $drivers] $first [expr {$first - $memory_clock}]]
}
puts "done"
