# Capacity and usage of every gcell on the routing layers after global route

source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $results/5_1_global_route.odb

set block [ord::get_db_block]
set grid [$block getGCellGrid]
set dbu [$block getDbUnitsPerMicron]
set xs [$grid getGridX]
set ys [$grid getGridY]
set handle [open $results/5_1_gcells.tsv w]
puts $handle "layer\tx_um\ty_um\tcapacity\tusage"
foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    for {set i 0} {$i < [llength $xs]} {incr i} {
        for {set j 0} {$j < [llength $ys]} {incr j} {
            puts $handle [format "%s\t%.2f\t%.2f\t%.0f\t%.0f" $name \
                [expr {double([lindex $xs $i]) / $dbu}] [expr {double([lindex $ys $j]) / $dbu}] \
                [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]]
        }
    }
}
close $handle
puts "gcells: [llength $xs] x [llength $ys] on 4 layers"
