# Spare clusters for metal-only changes, placed after the first global placement

source [file dirname [info script]]/common.tcl
open_stage 5_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# where standard cells may stand
set rows {}
foreach row [$block getRows] {
    lappend rows [$row getBBox]
}
set blocked {}
foreach blockage [$block getBlockages] {
    lappend blocked [$blockage getBBox]
}
proc inside {box x y} {
    expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}
}
proc free_point {x y} {
    global rows blocked
    foreach box $blocked {
        if {[inside $box $x $y]} {
            return 0
        }
    }
    foreach box $rows {
        if {[inside $box $x $y]} {
            return 1
        }
    }
    return 0
}

# placed logic, by location
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
    lassign [$inst getLocation] x y
    lappend cells [list [$inst getName] $x $y]
}
proc cells_near {x y} {
    global cells spares dbu
    set reach [expr {round($spares(reach) * $dbu)}]
    set count 0
    foreach cell $cells {
        lassign $cell name cell_x cell_y
        if {abs($cell_x - $x) <= $reach && abs($cell_y - $y) <= $reach} {
            incr count
        }
    }
    return $count
}

# Grid points over the standard-cell area: a point counts where the first
# placement put logic around it, so the empty west end of the core and the
# channels between SRAMs get no clusters.
set points {}
proc add_grid {x0 y0 x1 y1 pitch} {
    global points spares dbu
    set step [expr {round($pitch * $dbu)}]
    set added 0
    for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
        for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
            if {![free_point $x $y] || [cells_near $x $y] < $spares(min_cells)} continue
            set crowded 0
            foreach point $points {
                if {abs([lindex $point 0] - $x) < $step / 2 && abs([lindex $point 1] - $y) < $step / 2} {
                    set crowded 1
                    break
                }
            }
            if {$crowded} continue
            lappend points [list $x $y]
            incr added
        }
    }
    return $added
}

set core [$block getCoreArea]
set regular [add_grid [$core xMin] [$core yMin] [$core xMax] [$core yMax] $spares(pitch)]
puts "spares: $regular clusters on the $spares(pitch) um grid"

# Denser around the register file and the peak tracker, over the box that
# holds the middle 90% of each unit's cells.
proc percentile {values share} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}
foreach module $spares(dense_modules) {
    set xs {}
    set ys {}
    foreach cell $cells {
        if {[string match $module.* [lindex $cell 0]]} {
            lappend xs [lindex $cell 1]
            lappend ys [lindex $cell 2]
        }
    }
    if {![llength $xs]} {
        error "spares: no cells of $module placed"
    }
    set box [list [percentile $xs 0.05] [percentile $ys 0.05] [percentile $xs 0.95] [percentile $ys 0.95]]
    set added [add_grid {*}$box $spares(dense_pitch)]
    puts [format "spares: %d clusters around %s (%.0f %.0f to %.0f %.0f um)" $added $module \
        {*}[lmap value $box { expr {$value / double($dbu)} }]]
}

# clusters
# Each cell stands beside the last in two short rows at the grid point;
# detailed placement legalizes them. They stay FIRM through the scan
# stitch's incremental placement and are released before legalization.
set clk_net [[$block findBTerm clk] getNet]
set enable [[$block findBTerm $scan(enable)] getNet]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set index 0
foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
    lassign $point x y
    set low [odb::dbNet_create $block spare_${index}_low]
    set high [odb::dbNet_create $block spare_${index}_high]
    set offset 0
    set row 0
    foreach {role master_name} [list tie $spares(tie) {*}$spares(cluster)] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master spare_${index}_$role]
        $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus FIRM
        incr offset [$master getWidth]
        if {$offset > $spares(row_width) * $dbu} {
            set offset 0
            incr row
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {$role eq "tie"} {
                if {$pin eq "HI"} {
                    $iterm connect $high
                } elseif {$pin eq "LO"} {
                    $iterm connect $low
                }
            } elseif {[string match diode* $role] || [$iterm isOutputSignal]} {
                continue
            } elseif {$pin eq "CLK"} {
                $iterm connect $clk_net
            } elseif {$pin eq "SCE"} {
                $iterm connect $enable
            } elseif {$pin eq "RESET_B"} {
                $iterm connect $high
            } elseif {$pin ne "SCD"} {
                $iterm connect $low
            }
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr index
}

# Gates are joined to the supplies before they are set dont_touch, which
# global connection would skip. The flops stay free: the tree builder
# refuses a dont_touch sink, and they are clocked and stitched like any
# other register.
global_connect
set gates 0
set flops 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] isSequential]} {
        incr flops
    } else {
        $inst setDoNotTouch 1
        incr gates
    }
}
puts "spares: $index clusters, $gates gates and $flops flops"

# the list that the spare checks hold later layouts to
set channel [open $build/spares.txt w]
foreach inst [lsort -command compare_names [$block getInsts]] {
    if {[string match spare_* [$inst getName]]} {
        puts $channel "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $channel

report_design_area
save_stage 5_spares
