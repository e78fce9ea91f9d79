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

# Beside the ports of the buses named in spares(port_patterns): their input
# buffers stand at the core's edge, often far from any logic that the grid
# counts, and a metal-only change that needs a port's own signal may find
# every nearer copy of it routed on the layers that it must keep. One
# cluster for each run of such pins along an edge up to spares(pitch)
# long, spares(port_inset) inside the core.
set inset [expr {round($spares(port_inset) * $dbu)}]
set edge_runs [dict create]
foreach pattern $spares(port_patterns) {
    set found 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set pin_box [$bterm getBBox]
        set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set gaps [list \
            west [expr {$px - [$core xMin]}] east [expr {[$core xMax] - $px}] \
            south [expr {$py - [$core yMin]}] north [expr {[$core yMax] - $py}]]
        set edge ""
        set gap 0
        foreach {side distance} $gaps {
            if {$edge eq "" || abs($distance) < $gap} {
                set edge $side
                set gap [expr {abs($distance)}]
            }
        }
        dict lappend edge_runs $edge [expr {$edge in {west east} ? $py : $px}]
        incr found
    }
    if {!$found} {
        error "spares: no port matches $pattern"
    }
}
set step [expr {round($spares(pitch) * $dbu)}]
set near [expr {round($spares(reach) * $dbu)}]
set added 0
dict for {edge coordinates} $edge_runs {
    set runs {}
    set run {}
    foreach coordinate [lsort -integer $coordinates] {
        if {[llength $run] && $coordinate - [lindex $run 0] > $step} {
            lappend runs $run
            set run {}
        }
        lappend run $coordinate
    }
    lappend runs $run
    foreach run $runs {
        set along [expr {round(([tcl::mathop::+ {*}$run]) / double([llength $run]))}]
        # inward from the edge until the point stands on a free row
        set placed 0
        for {set depth $inset} {$depth < 10 * $inset} {incr depth [expr {$inset / 2}]} {
            switch -- $edge {
                west { set x [expr {[$core xMin] + $depth}]; set y $along }
                east { set x [expr {[$core xMax] - $depth - round($spares(row_width) * $dbu)}]; set y $along }
                south { set x $along; set y [expr {[$core yMin] + $depth}] }
                north { set x $along; set y [expr {[$core yMax] - $depth}] }
            }
            if {[free_point $x $y]} {
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "spares: no free row inside the $edge edge at [expr {$along / double($dbu)}] um"
        }
        set taken 0
        foreach point $points {
            if {abs([lindex $point 0] - $x) < $near && abs([lindex $point 1] - $y) < $near} {
                set taken 1
                break
            }
        }
        if {$taken} continue
        lappend points [list $x $y]
        incr added
        puts [format "spares: cluster beside %d %s ports of the %s edge at %.0f %.0f um" [llength $run] \
            $spares(port_patterns) $edge [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
puts "spares: $added clusters beside ports"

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
