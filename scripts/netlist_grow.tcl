# A copy of a netlist with one unconnected twin for every Nth standard cell: tclsh netlist_grow.tcl NETLIST N OUTPUT

lassign $argv netlist every output

set channel [open $netlist r]
set text [read $channel]
close $channel

set twins {}
set count 0
foreach {line master name} [regexp -all -inline -line {^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+ |\S+)\s*\(} $text] {
    if {[incr count] % $every == 0} {
        append twins " $master [string trimright $name]_twin ();\n"
    }
}
set end [string last "endmodule" $text]
if {$end < 0} {
    puts stderr "netlist grow: no endmodule in $netlist"
    exit 1
}

set channel [open $output w]
puts -nonewline $channel [string range $text 0 $end-1]
puts -nonewline $channel $twins
puts -nonewline $channel [string range $text $end end]
close $channel
puts "netlist grow: [expr {$count / $every}] twins added to $count cells"
