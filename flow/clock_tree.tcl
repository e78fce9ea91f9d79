# Clock trees of clk and smp_clk, then repair against the propagated clocks

source [file dirname [info script]]/common.tcl
open_stage 7_detail_place

set_routing_layers -signal $common(signal_layers) -clock $common(clock_layers)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock tree: [$inst getName] drives nothing"
}

# centre of every register and SRAM of clk
set clk_net [$block findNet clk]
set gates {}
set sinks {}
foreach iterm [clock_loads $clk_net] {
    set inst [$iterm getInst]
    if {[string match $cts(gate_pattern) [[$inst getMaster] getName]]} {
        lappend gates $inst
        set sinks [concat $sinks [clock_loads [[$inst findITerm GCLK] getNet]]]
    } else {
        lappend sinks $iterm
    }
}
lassign [centroid $sinks] centre_x centre_y
set centre_x [expr {$centre_x / double($dbu)}]
set centre_y [expr {$centre_y / double($dbu)}]

# clock gates at the centre
# Long wires from one buffer to several branches cost most of a stage's
# delay, so the gates sit together where the trunk ends, and each
# subtree carries its own long wire from there.
foreach gate $gates {
    $gate setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
    $gate setPlacementStatus PLACED
}
set_padding
detailed_placement

# trunk
# The clk pin sits on the south edge; a root buffer at the pin and
# repeaters every trunk step carry it to the centre of the gates and the
# ungated registers, where one buffer drives every branch.
set pin_box [[lindex [$clk_net getBTerms] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMax] / double($dbu)}]
set core [$block getCoreArea]
set root_y [expr {max($pin_y, [$core yMin] / double($dbu)) + $cts(root_inset)}]
set length [expr {abs($centre_x - $pin_x) + abs($centre_y - $root_y)}]
set steps [expr {max(1, int(ceil($length / $cts(trunk_step))))}]
set points [list [list $pin_x $root_y]]
for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    lappend points [list [expr {$pin_x + $share * ($centre_x - $pin_x)}] [expr {$root_y + $share * ($centre_y - $root_y)}]]
}
set trunk_net $clk_net
set index 0
foreach point $points {
    set buffer [insert_buffer -net [$trunk_net getName] -buffer_cell $cts(trunk_buffer) -location $point \
        -buffer_name clk_trunk_$index -net_name clk_trunk_$index]
    set trunk_net [output_net [$block findInst [get_full_name $buffer]]]
    incr index
}
puts [format "clock tree: trunk of %d buffers over %.0f um to %.1f %.1f" [llength $points] $length $centre_x $centre_y]

# branches
# The ungated registers and SRAMs form one branch and each gate another.
# A branch is cut by halves along its longer side into regions of at most
# cts(region_size) sinks and cts(region_span) um; a tap buffer at each
# region's centre drives a subtree of its own, and the taps are joined by
# buffers in fours up to the branch's root.
proc regions {iterms limit span} {
    global dbu
    set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {[llength $iterms] <= $limit && ($width + $height <= $span || [llength $iterms] < 2)} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $iterms { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 0 }]
    set high [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]
    concat [regions $low $limit $span] [regions $high $limit $span]
}

proc location_of {iterms} {
    global dbu
    lassign [centroid $iterms] x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc drive {iterms name} {
    global cts block
    set buffer [insert_buffer -load_pins [lmap iterm $iterms { pin_name $iterm }] -buffer_cell $cts(trunk_buffer) \
        -location [location_of $iterms] -buffer_name $name -net_name $name]
    $block findInst [get_full_name $buffer]
}

proc build_branch {name sinks size span {gate ""}} {
    global cts region_taps
    set inputs {}
    set cut [regions $sinks $size $span]
    if {$gate ne "" && [llength $cut] == 1} {
        lappend region_taps [list [$gate findITerm CLK] $sinks [[$gate findITerm GCLK] getNet]]
        puts "clock tree: branch $name of [llength $sinks] sinks behind its gate"
        return
    }
    foreach region $cut {
        set tap [drive $region ${name}_tap]
        lappend region_taps [list [$tap findITerm A] $region [output_net $tap]]
        lappend inputs [$tap findITerm A]
    }
    set count [llength $inputs]
    while {[llength $inputs] > $cts(branch_fanout)} {
        set joined {}
        foreach group [regions $inputs $cts(branch_fanout) 1e9] {
            lappend joined [[drive $group ${name}_join] findITerm A]
        }
        set inputs $joined
    }
    if {$count > 1} {
        drive $inputs ${name}_root
    }
    puts "clock tree: branch $name of [llength $sinks] sinks in $count regions"
}

set region_taps {}
set ungated {}
foreach iterm [clock_loads $trunk_net] {
    if {[lsearch -exact $gates [$iterm getInst]] < 0} {
        lappend ungated $iterm
    }
}
build_branch clk_ungated $ungated $cts(ungated_size) $cts(ungated_span)
foreach gate $gates {
    build_branch [string map {. _} [$gate getName]] [clock_loads [[$gate findITerm GCLK] getNet]] \
        $cts(region_size) $cts(region_span) $gate
}
set branches [lmap tap $region_taps { lrange $tap 0 1 }]
set subtree_nets [concat [lmap tap $region_taps { [lindex $tap 2] getName }] smp_clk]

# subtrees, then the branches balanced below by delay at their roots
clock_tree_synthesis -clk_nets $subtree_nets -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
    -max_skew $cts(max_skew) -no_tree_balance
repair_clock_nets

# branch balance
# Every branch hangs from the trunk's last net, so the sinks' arrivals
# compare directly, and the latest one sets the target for good. A branch
# early on it gets a delay cell in
# front of its root, the longest that does not overshoot, until its middle
# arrival is within the tolerance. A branch short by less than any cell
# has its last delay cell swapped for a slower one. Each cell's delay is
# learnt from the rounds before.
proc arrivals {iterms} {
    set low 1e9
    set high -1e9
    foreach iterm $iterms {
        set time [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
    }
    list $low $high
}
array set expected $cts(delay_cells)
set pending {}
for {set round 0} {$round < $cts(balance_rounds)} {incr round} {
    estimate_parasitics -placement
    set middles {}
    foreach branch $branches {
        lassign [arrivals [lindex $branch 1]] low high
        lappend middles [expr {($low + $high) / 2.0}]
        puts [format "clock tree: round %d %s %.3f - %.3f" $round [pin_name [lindex $branch 0]] $low $high]
    }
    foreach {index cell before base} $pending {
        set expected($cell) [expr {($expected($cell) + $base + [lindex $middles $index] - $before) / 2.0}]
    }
    set pending {}
    if {$round == 0} {
        set target [tcl::mathfunc::max {*}$middles]
    }
    set next {}
    set index 0
    foreach branch $branches middle $middles {
        lassign $branch root sinks
        set need [expr {$target - $middle}]
        set chosen ""
        set best 0.0
        foreach cell [array names expected] {
            if {$expected($cell) <= $need + $cts(balance_tolerance) / 2.0 && $expected($cell) > $best} {
                set chosen $cell
                set best $expected($cell)
            }
        }
        set last [$root getInst]
        if {$chosen ne "" && $need > $cts(balance_tolerance)} {
            lassign [$last getLocation] x y
            set buffer [insert_buffer -load_pins [list [pin_name $root]] -buffer_cell $chosen \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clk_balance -net_name clk_balance]
            set root [[$block findInst [get_full_name $buffer]] findITerm A]
            lappend pending $index $chosen $middle 0.0
        } elseif {$need > $cts(balance_tolerance) && [string match clk_balance* [$last getName]]} {
            set present [[$last getMaster] getName]
            set swap ""
            set best $expected($present)
            foreach cell [array names expected] {
                set delay $expected($cell)
                if {$delay > $best && $delay <= $expected($present) + $need + $cts(balance_tolerance) / 2.0} {
                    set swap $cell
                    set best $delay
                }
            }
            if {$swap ne ""} {
                $last swapMaster [[ord::get_db] findMaster $swap]
                lappend pending $index $swap $middle $expected($present)
            }
        }
        lappend next [list $root $sinks]
        incr index
    }
    set branches $next
    if {![llength $pending]} break
}
puts "clock tree: delays learnt [array get expected]"
detailed_placement

# constraints again, now that the port budgets can follow the tree
read_constraints 1
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3

repair_nets
repair_timing -setup -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
save_stage 8_clock_tree
