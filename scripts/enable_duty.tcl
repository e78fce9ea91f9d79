# tclsh scripts/enable_duty.tcl LOG GATES
# Table of each listed clock gate's enable duty in one bench run. Fails when
# a listed gate or the core count is missing from the run's log, or when a
# listed gate is open in more than half of the core cycles.
lassign $argv log_file gates_file

# counts from the run
set channel [open $log_file r]
set core_cycles 0
while {[gets $channel line] >= 0} {
    if {[regexp {^DUTY_CORE \S+ (\d+)$} $line -> cycles]} {
        set core_cycles $cycles
    } elseif {[regexp {^DUTY (\S+) (\d+) (\d+)$} $line -> path on cycles]} {
        set path [string map {__BRA__ [ __KET__ ]} $path]
        if {![regexp {\.dut\.(.+)\.u_enable_duty$} $path -> gate]} {
            puts "unread gate path $path"
            exit 1
        }
        set seen($gate) $on
    }
}
close $channel
if {$core_cycles == 0} {
    puts "FAIL no core cycle count in $log_file"
    exit 1
}

# listed gates
set channel [open $gates_file r]
set failures 0
set listed {}
set total_flops 0
set line_format "%-40s %-15s %-48s %5s %-38s %10s %8s"
puts [format $line_format gate unit bank flops enable "on cycles" fraction]
while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line "\t"] gate unit bank flops enable
    lappend listed $gate
    if {![info exists seen($gate)]} {
        puts [format $line_format $gate $unit $bank $flops $enable - -]
        puts "FAIL $gate not found in the design"
        incr failures
        continue
    }
    set fraction [expr {double($seen($gate)) / $core_cycles}]
    puts [format "$line_format" $gate $unit $bank $flops $enable $seen($gate) [format %.4f $fraction]]
    if {$fraction > 0.5} {
        puts "FAIL $gate is open in [format %.1f [expr {100 * $fraction}]]% of the cycles"
        incr failures
    }
    incr total_flops $flops
}
close $channel

# gates in the design that the list leaves out
foreach gate [lsort [array names seen]] {
    if {$gate ni $listed} {
        set fraction [expr {double($seen($gate)) / $core_cycles}]
        puts [format "%-40s unlisted, on %d of %d core cycles (%.4f)" $gate $seen($gate) $core_cycles $fraction]
    }
}

puts "core cycles $core_cycles, flops behind the listed gates $total_flops"
if {$failures > 0} {
    puts "ENABLE DUTY FAIL ($failures)"
    exit 1
}
puts "ENABLE DUTY PASS"
