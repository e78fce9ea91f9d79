# The spliced layout of a metal-only change, checked near the change: ECO_STAGE, ECO_SPLICED, ECO_ROUTED_STAGE

source [file dirname [info script]]/common.tcl
read_views
read_def $::env(ECO_SPLICED)
read_constraints 1
set block [ord::get_db_block]

set channel [open $build/$::env(ECO_STAGE)_nets.txt r]
set changed [split [string trim [read $channel]] "\n"]
close $channel

# design rules in a window round each changed net
set margin [expr {round(10 * [$block getDbUnitsPerMicron])}]
set avoid {}
set index 0
set markers 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal finish: no net $name"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "metal finish: $name has no wire"
        }
        continue
    }
    set box [$wire getBBox]
    set report $build/$::env(ECO_STAGE)_drc_$index.rpt
    drt::check_drc -output_file $report -box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^violation type} $text]
    if {$count} {
        puts "metal finish: $count violations round $name ($report)"
        foreach {- x1 y1 x2 y2 layer} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\w+)} $text] {
            lappend avoid [list $layer $x1 $y1 $x2 $y2]
        }
    }
    incr markers $count
    incr index
}
puts "metal finish: $markers violations round the [llength $changed] changed nets"

check_antennas -report_file $build/$::env(ECO_STAGE)_antenna.rpt
save_stage $::env(ECO_ROUTED_STAGE)
# Spots to keep the next routing round away from, since the held wires
# lose some end-of-line context as special wiring.
if {$markers} {
    set channel [open $build/$::env(ECO_STAGE)_avoid.txt a]
    foreach spot [lsort -unique $avoid] {
        puts $channel $spot
    }
    close $channel
    error "metal finish: the change left $markers design-rule violations"
}
