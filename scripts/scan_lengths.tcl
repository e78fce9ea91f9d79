# Chain lengths from the scan stitch report, held against the netlist: tclsh scan_lengths.tcl REPORT NETLIST OUTPUT

lassign $argv report netlist output

set channel [open $report r]
set text [read $channel]
close $channel
set lengths {}
foreach {line chain flops} [regexp -all -inline -line {^scan chain +(\d+): +(\d+) flops} $text] {
    if {[dict exists $lengths $chain]} {
        puts stderr "scan lengths: chain $chain is reported twice in $report"
        exit 1
    }
    dict set lengths $chain $flops
}

set channel [open $netlist r]
set text [read $channel]
close $channel

# chains from the width of the scan input port
if {![regexp -line {^\s*input\s+\[(\d+):0\]\s+scan_in\s*;} $text -> top]} {
    puts stderr "scan lengths: no scan_in port in $netlist"
    exit 1
}
set chains [expr {$top + 1}]
if {[dict size $lengths] != $chains} {
    puts stderr "scan lengths: $report gives [dict size $lengths] chains, the netlist has $chains"
    exit 1
}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $lengths $chain]} {
        puts stderr "scan lengths: no length for chain $chain in $report"
        exit 1
    }
}

# Every scan flop of the netlist, enable flops too, must be in some chain.
set scan_flops [llength [regexp -all -inline -line {^\s*sky130_fd_sc_hd__se?df\w+\s} $text]]
set total [tcl::mathop::+ {*}[dict values $lengths]]
if {$total != $scan_flops} {
    puts stderr "scan lengths: the chains hold $total flops, the netlist has $scan_flops scan flops"
    exit 1
}

set channel [open $output w]
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $channel "+length$chain=[dict get $lengths $chain]"
}
close $channel
set sorted [lsort -integer [dict values $lengths]]
puts "scan lengths: $chains chains, $total flops, [lindex $sorted 0] to [lindex $sorted end] each"
