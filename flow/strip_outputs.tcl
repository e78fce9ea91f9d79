#!/usr/bin/env tclsh
# Netlist copy with some output ports turned into inner wires: strip_outputs.tcl IN OUT PORT..

set ports [lassign $argv source target]
set channel [open $source r]
set text [read $channel]
close $channel

foreach port $ports {
    set header [regexp -indices {module\s+\w+\s*\(([^;]*)\);} $text -> list_range]
    if {!$header} {
        error "$source: no module header"
    }
    lassign $list_range first last
    set names [lmap name [split [string range $text $first $last] ,] { string trim $name }]
    set kept [lsearch -all -inline -not -exact $names $port]
    if {[llength $kept] == [llength $names]} {
        error "$source: no port $port"
    }
    set text [string replace $text $first $last "[join $kept ",\n    "]"]
    if {![regsub -line "^(\\s*)output(\\s*(\\\[\[^\]\]*\\\])?\\s*$port\\s*;)" $text {\1wire\2} text]} {
        error "$source: no output declaration of $port"
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
