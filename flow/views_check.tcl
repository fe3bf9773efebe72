# Hand-off views against the routed DEF: Liberty ports and the LEF outline

set views $::env(VIEWS_DIR)
set def $::env(PNR_RESULTS)/final.def
set faults 0

# Die and signal ports of the DEF
set handle [open $def]
set units 0
set die {}
set ports {}
set in_pins 0
while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
        continue
    }
    if {[regexp {^PINS \d+} $line]} {
        set in_pins 1
        continue
    }
    if {$in_pins} {
        if {[regexp {^END PINS} $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set port $name
        }
        if {[regexp {\+ USE (POWER|GROUND)} $line]} {
            set port ""
        }
        if {[regexp {;\s*$} $line] && $port ne ""} {
            lappend ports [string map {\\ ""} $port]
            set port ""
        }
    }
}
close $handle
if {$units == 0 || $die eq "" || [llength $ports] == 0} {
    error "$def: no units, die or pins read"
}
puts [format "DEF die %.3f x %.3f um, %d signal ports" {*}$die [llength $ports]]

# Outline of the abstract
set handle [open $views/dmsc.lef]
set text [read $handle]
close $handle
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    error "$views/dmsc.lef: no SIZE"
}
if {abs($width - [lindex $die 0]) > 0.0005 || abs($height - [lindex $die 1]) > 0.0005} {
    puts "FAIL LEF SIZE $width x $height differs from the DEF die"
    incr faults
} else {
    puts "LEF SIZE $width x $height equals the DEF die"
}

# Ports of each timing view
foreach corner $::env(VIEWS_CORNERS) {
    set file $views/dmsc_$corner.lib
    if {[catch {read_liberty $file} message]} {
        puts "FAIL $file does not read: $message"
        incr faults
        continue
    }
    set library [sta::find_liberty dmsc_$corner]
    if {$library eq "NULL" || $library eq ""} {
        puts "FAIL $file holds no library dmsc_$corner"
        incr faults
        continue
    }
    set cell [$library find_liberty_cell dmsc]
    if {$cell eq "NULL" || $cell eq ""} {
        puts "FAIL $file holds no cell dmsc"
        incr faults
        continue
    }
    set missing {}
    foreach port $ports {
        if {[$cell find_liberty_port $port] eq "NULL"} {
            lappend missing $port
        }
    }
    if {[llength $missing] > 0} {
        puts "FAIL $file lacks [llength $missing] ports: [lrange $missing 0 9]"
        incr faults
    } else {
        puts "$file has all [llength $ports] ports"
    }
}

if {$faults > 0} {
    error "$faults faults in the views"
}
puts "views check passed"
