#!/usr/bin/env tclsh
# Netlist copy without the spare cells that nothing uses: strip_spares.tcl IN OUT [TAKEN [NAMES]]
#
# TAKEN lists the spares that a change has taken, which stay. NAMES holds
# lines "spare register" giving a taken spare flop the name of the register
# that it stands for, so that a comparison pairs them by name.

lassign $argv source target taken_file names_file
set taken {}
if {$taken_file ne ""} {
    set channel [open $taken_file r]
    set taken [split [string trim [read $channel]]]
    close $channel
}
# a taken spare keeps its cluster's tie cell, which its unused inputs read
foreach name $taken {
    if {[regexp {^spare_(\d+)_} $name -> cluster] && "spare_${cluster}_tie" ni $taken} {
        lappend taken spare_${cluster}_tie
    }
}
set names [dict create]
if {$names_file ne ""} {
    set channel [open $names_file r]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] == 2} {
            dict set names {*}$line
        }
    }
    close $channel
}

set channel [open $source r]
set lines [split [read $channel] "\n"]
close $channel

# A spare flop that goes leaves its chain joined: whatever read its Q reads
# its SCD instead, so no input is left without a driver.
set kept {}
set dropped 0
set renamed 0
set skipping 0
set bypass [dict create]
foreach line $lines {
    if {$skipping} {
        append block $line
        if {[string match {*);} $line]} {
            set skipping 0
            if {[regexp {\.Q\(([^()]+)\)} $block -> q] && [regexp {\.SCD\(([^()]+)\)} $block -> scd]} {
                dict set bypass $q $scd
            }
        }
        continue
    }
    if {[regexp {^\s*sky130_\w+\s+(spare_\w+)\s*\(} $line -> name]} {
        if {$name ni $taken} {
            incr dropped
            set block $line
            set skipping [expr {![string match {*);} $line]}]
            continue
        }
        if {[dict exists $names $name]} {
            set register [dict get $names $name]
            set line [regsub "\\m$name\\M" $line "\\\\$register "]
            incr renamed
        }
    }
    lappend kept $line
}
if {$dropped == 0} {
    error "$source: no spare cells found"
}
if {$renamed != [dict size $names]} {
    error "$source: [dict size $names] names given, $renamed spares renamed"
}

set text [join $kept "\n"]
dict for {q scd} $bypass {
    while {[dict exists $bypass $scd]} {
        set scd [dict get $bypass $scd]
    }
    set text [string map [list "($q)" "($scd)"] $text]
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "strip spares: $dropped spare cells left out, [llength $taken] kept with their tie cells, $renamed renamed"
