# A copy of a netlist with one flop of one scan chain bypassed: tclsh scan_break.tcl NETLIST CHAIN OUTPUT

lassign $argv netlist chain output

set channel [open $netlist r]
set text [read $channel]
close $channel

# instances and their pins
array set scan_data_of {}
array set output_of {}
array set flops_on {}
array set buffers_on {}
set statements [split $text ";"]
set index 0
foreach statement $statements {
    if {[regexp {^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+ |\S+)\s*\((.*)\)\s*$} $statement -> master name body]} {
        set pins [dict create]
        foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
            dict set pins $pin $net
        }
        if {[string match sky130_fd_sc_hd__sdf* $master]} {
            set scan_data_of($name) [dict get $pins SCD]
            set output_of($name) [dict get $pins Q]
            set statement_of($name) $index
            lappend flops_on([dict get $pins SCD]) $name
        } elseif {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)} $master]
                  && [dict exists $pins A] && [dict exists $pins X]} {
            lappend buffers_on([dict get $pins A]) [dict get $pins X]
        } elseif {[regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_} $master]
                  && [dict exists $pins A] && [dict exists $pins Y]} {
            lappend buffers_on([dict get $pins A]) [dict get $pins Y]
        }
    }
    incr index
}

# the one flop whose scan input a net reaches, through buffers and
# inverters
proc next_flop {net} {
    global flops_on buffers_on
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[info exists flops_on($net)]} {
            lappend found {*}$flops_on($net)
        }
        if {[info exists buffers_on($net)]} {
            lappend nets {*}$buffers_on($net)
        }
    }
    if {[llength $found] > 1} {
        error "scan break: net $net reaches the scan inputs of [llength $found] flops"
    }
    return [lindex $found 0]
}

# walk the chain from its scan input
set order {}
set net "scan_in\[$chain\]"
while {[set flop [next_flop $net]] ne ""} {
    if {[info exists seen($flop)]} {
        puts stderr "scan break: chain $chain loops back to [string trim $flop]"
        exit 1
    }
    set seen($flop) 1
    lappend order $flop
    set net $output_of($flop)
}
if {[llength $order] < 3} {
    puts stderr "scan break: chain $chain has [llength $order] flops"
    exit 1
}

# The flop after the middle one takes the middle one's scan input, so the
# chain is one flop shorter.
set middle [expr {[llength $order] / 2}]
set skipped [lindex $order $middle]
set rewired [lindex $order $middle+1]
set statement [lindex $statements $statement_of($rewired)]
set replacement [string map {\\ \\\\ & \\&} ".SCD($scan_data_of($skipped) )"]
set count [regsub {\.SCD\([^()]*\)} $statement $replacement statement]
if {$count != 1} {
    puts stderr "scan break: $rewired has $count scan inputs"
    exit 1
}
lset statements $statement_of($rewired) $statement

set channel [open $output w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "scan break: chain $chain of [llength $order] flops, [string trim $skipped] (flop [expr {$middle + 1}]) bypassed, [string trim $rewired] now takes $scan_data_of($skipped)"
