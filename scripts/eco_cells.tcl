# Cells that an ECO added, removed, resized and moved, against the base's
# placed cells: tclsh eco_cells.tcl BASE.def ECO.def LIMIT_PERCENT

lassign $argv base_def eco_def limit

# Taps and fill are left out of every count.
proc placed_cells {path} {
    set cells [dict create]
    set channel [open $path r]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [string match {COMPONENTS *} $line]
            continue
        }
        if {[string match {END COMPONENTS*} $line]} break
        if {![regexp {^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master status x y orient]} {
            if {[regexp {^\s*- } $line]} {
                puts stderr "eco cells: unread component line in $path: $line"
                exit 1
            }
            continue
        }
        if {[regexp {__(tapvpwrvgnd|fill)_} $master]} continue
        dict set cells $name [list $master $x $y $orient]
    }
    close $channel
    if {!$inside} {
        puts stderr "eco cells: no COMPONENTS section in $path"
        exit 1
    }
    return $cells
}

set base [placed_cells $base_def]
set eco [placed_cells $eco_def]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name record} $eco {
    if {![dict exists $base $name]} {
        incr added
        continue
    }
    lassign [dict get $base $name] master x y orient
    lassign $record eco_master eco_x eco_y eco_orient
    if {$master ne $eco_master} {
        incr resized
    }
    if {$x != $eco_x || $y != $eco_y || $orient ne $eco_orient} {
        incr moved
    }
}
dict for {name record} $base {
    if {![dict exists $eco $name]} {
        incr removed
    }
}

set count [dict size $base]
if {$count == 0} {
    puts stderr "eco cells: no placed cells in $base_def"
    exit 1
}
set share [expr {100.0 * ($added + $moved) / $count}]
puts "cells base     $count"
puts "cells added    $added"
puts "cells moved    $moved"
puts "cells resized  $resized"
puts "cells removed  $removed"
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "ECO CELLS %s: added and moved %d, %.2f%% of %d base cells, limit %s%%" $verdict \
    [expr {$added + $moved}] $share $count $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
