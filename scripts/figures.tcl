# Bench figures against the limits' goals: tclsh figures.tcl LIMITS BENCH_LOG_FOLDER

lassign $argv limits folder

# bench_max_NAME goals of the limits file
set channel [open $limits r]
set text [read $channel]
close $channel
set goals {}
foreach block [lrange [split [string map {"\[\[goal\]\]" \x01} $text] \x01] 1 end] {
    if {[regexp {figure\s*=\s*"bench_max_(\w+)"} $block -> name] && [regexp {\nmax\s*=\s*(\d+)} $block -> limit]} {
        dict set goals $name $limit
    }
}
if {![dict size $goals]} {
    puts "FIGURES FAIL: no bench goals in $limits"
    exit 1
}

# largest value of each figure over the runs
set logs [lsort [glob -nocomplain $folder/run.*.log]]
if {![llength $logs]} {
    puts "FIGURES FAIL: no bench logs in $folder"
    exit 1
}
set figures {}
foreach log $logs {
    set channel [open $log r]
    foreach line [split [read $channel] "\n"] {
        if {![string match FIGURE* $line]} continue
        if {![regexp {^FIGURE (\w+) (\d+)$} $line -> name value]} {
            puts "FIGURES FAIL: unparsed line in [file tail $log]: $line"
            exit 1
        }
        if {![dict exists $figures $name] || $value > [dict get $figures $name]} {
            dict set figures $name $value
        }
    }
    close $channel
}

set failures 0
dict for {name limit} $goals {
    if {![dict exists $figures $name]} {
        puts [format "FAIL %-15s missing from %d bench logs" $name [llength $logs]]
        incr failures
        continue
    }
    set value [dict get $figures $name]
    puts [format "%s %-15s %6d, at most %d" [expr {$value <= $limit ? "PASS" : "FAIL"}] $name $value $limit]
    if {$value > $limit} {
        incr failures
    }
}
if {$failures} {
    puts "FIGURES FAIL: $failures of [dict size $goals]"
    exit 1
}
puts "FIGURES PASS: [dict size $goals] figures from [llength $logs] bench logs"
