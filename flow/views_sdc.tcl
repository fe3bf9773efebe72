# Stand-alone SDC of one mode at one corner, with the port budgets as measured delays

source [file join [file dirname [file normalize [info script]]] views_kit.tcl]
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set source_sdc constraints/dmsc_$mode.sdc
set spef $::env(VIEWS_OUT)/dmsc_$corner.spef

# Final layout with this corner alone and its own parasitics
read_kit_abstracts
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_def $::env(VIEWS_PNR)/final.def
read_spef $spef

# Committed constraints on the final tree. The SPEF is read again after
# them, because a load set after parasitics is timed wrongly until then.
set ::clock_tree_built 1
source $source_sdc
read_spef $spef

# Clock arrival at each reference register, late for the -max delays and
# early for the -min ones
set measured {}
set handle [open $source_sdc]
set text [read $handle]
close $handle
foreach {line name clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $text] {
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "$source_sdc: $name has no reference pin, so the clock has no tree"
    }
    set pin [lindex $words $at+1]
    set report [sta::redirect_string_begin; report_arrival -digits 6 $pin; sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $report -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $report"
    }
    dict set measured $name [dict create clock $clock pin [get_full_name $pin] early $early late $late]
    puts "arrival of $clock at $corner: [get_full_name $pin] early $early late $late ns"
}
if {[dict size $measured] == 0} {
    error "$source_sdc asks for no mean clock arrival"
}

# Comment lines above a dropped command go with it, except a bare label
proc keep_labels {comments} {
    lmap line $comments {
        if {[llength [string trim $line "# "]] > 5 || [string match {*.} $line]} continue
        set line
    }
}

# A port delay counted from a reference register becomes a plain number
proc rewrite_delay {command} {
    global measured
    if {![regexp {\{\*\}\$(\w+)} $command -> name] || ![dict exists $measured $name]} {
        return $command
    }
    set sides [regexp -all -inline {\-(max|min)\s+([-0-9.]+)} $command]
    if {[llength $sides] != 3} {
        error "give -max or -min with a number: $command"
    }
    lassign $sides match side budget
    set arrival [dict get $measured $name [expr {$side eq "max" ? "late" : "early"}]]
    if {[string match set_output_delay* $command]} {
        set delay [format %.3f [expr {$budget - $arrival}]]
    } else {
        set delay [format %.3f [expr {$budget + $arrival}]]
    }
    set command [string map [list "{*}\$$name" "-clock [dict get $measured $name clock]"] $command]
    string map [list $match "-$side $delay"] $command
}

# Commands as they stand in the committed file, with conditions decided and
# variables filled in as this session left them
proc standalone {lines} {
    set output {}
    set comments {}
    set chunk ""
    foreach line $lines {
        append chunk $line \n
        if {![info complete $chunk]} {
            continue
        }
        set command [string trim $chunk]
        set chunk ""
        if {$command eq ""} {
            lappend output {*}$comments ""
            set comments {}
        } elseif {[string index $command 0] eq "#"} {
            lappend comments $command
        } elseif {[string is list $command] && [lindex $command 0] eq "if" && [llength $command] == 3} {
            lassign $command - condition body
            if {[uplevel #0 [list expr $condition]]} {
                lappend output {*}$comments {*}[standalone [split [string trim $body] \n]]
            } else {
                lappend output {*}[keep_labels $comments]
            }
            set comments {}
        } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s} $command -> name]} {
            lappend output {*}[measurement $name]
            set comments {}
        } elseif {[regexp {^(source|set)\s} $command]} {
            lappend output {*}[keep_labels $comments]
            set comments {}
        } elseif {[regexp {^(if|else|for|foreach|while|proc)\W} $command]} {
            error "this form does not stand alone: $command"
        } else {
            set command [uplevel #0 [list subst -nocommands -nobackslashes [rewrite_delay $command]]]
            if {[string first "\$" $command] >= 0 || [regexp {mean_arrival} $command]} {
                error "left unresolved: $command"
            }
            lappend output {*}$comments $command
            set comments {}
        }
    }
    if {$chunk ne ""} {
        error "unfinished command: $chunk"
    }
    lappend output {*}$comments
}

proc measurement {name} {
    global measured corner
    if {![regexp {^[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> volts decimals minus degrees]} {
        error "corner $corner is not named like slow_1p08V_125C"
    }
    set conditions "$volts.$decimals V, [expr {$minus eq "m" ? "-" : ""}]$degrees C"
    dict with measured $name {
        set lines [list \
            "# Port budgets" \
            "# Each delay is the committed budget counted from the arrival of $clock" \
            "# at the register nearest its mean arrival, $pin," \
            "# measured by static timing on the final tree at $corner ($conditions)" \
            "# with this corner's parasitics (dmsc_$corner.spef) and the derates above." \
            "# Input delays add that arrival and output delays take it off, the late one" \
            "# ([format %.3f $late] ns) for -max and the early one ([format %.3f $early] ns) for -min." \
            "# The tree's arrival differs from corner to corner, so these delays hold" \
            "# at $corner only, and every other corner has an SDC of its own."]
    }
    return $lines
}

# Written file, one blank line at most between groups
set lines [list "# Written by flow/views_sdc.tcl from $source_sdc and the final layout at $corner." ""]
foreach line [standalone [split [string trimright $text] \n]] {
    if {$line ne "" || [lindex $lines end] ne ""} {
        lappend lines $line
    }
}
set handle [open $::env(VIEWS_OUT)/dmsc_${mode}_$corner.sdc w]
puts $handle [join $lines \n]
close $handle
puts "wrote dmsc_${mode}_$corner.sdc from $source_sdc"
