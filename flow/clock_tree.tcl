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

# Pin places, not cell origins, because an SRAM's clock pin lies hundreds
# of microns from its origin.
proc point {iterm} {
    global points
    if {![info exists points($iterm)]} {
        set points($iterm) [lrange [$iterm getAvgXY] 1 2]
    }
    return $points($iterm)
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [point $iterm] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]
}

proc location_of {iterms} {
    global dbu
    lassign [centroid $iterms] x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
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

proc is_gate {inst} {
    global cts
    string match $cts(gate_pattern) [[$inst getMaster] getName]
}

# Cuts a group along its longer side into parts of at most limit pins,
# each spanning at most span um either way.
proc regions {iterms limit span} {
    global dbu
    set count [llength $iterms]
    set xs [lmap iterm $iterms { lindex [point $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [point $iterm] 1 }]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$count < 2 || ($count <= $limit && max($width, $height) <= $span)} {
        return [list $iterms]
    }
    set parts [expr {max(2, int(ceil(double($count) / $limit)))}]
    set cut [expr {round($count * ($parts / 2) / double($parts))}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $iterms { list $iterm [lindex [point $iterm] $axis] }]]
    set low [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] { lindex $entry 0 }]
    set high [lmap entry [lrange $sorted $cut end] { lindex $entry 0 }]
    concat [regions $low $limit $span] [regions $high $limit $span]
}

proc span_of {iterms} {
    global dbu
    if {[llength $iterms] < 2} {
        return 0.0
    }
    set xs [lmap iterm $iterms { lindex [point $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [point $iterm] 1 }]
    expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

proc drive {iterms name cell} {
    global block
    set buffer [insert_buffer -load_pins [lmap iterm $iterms { pin_name $iterm }] -buffer_cell $cell \
        -location [location_of $iterms] -buffer_name $name -net_name $name]
    $block findInst [get_full_name $buffer]
}

# sinks of clk, by gate
# A gate with a bank of more than cts(gate_bank_limit) sinks (the arrays,
# the power units, the code table refills) stays at the trunk's end and
# gates a whole branch; smaller ones (register banks, SRAM ports) are
# peers of the leaf buffers of the branch that feeds them.
set clk_net [$block findNet clk]
set trunk_gates {}
set register_gates {}
set spare_flops {}
foreach iterm [clock_loads $clk_net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
        set gated_loads [clock_loads [[$inst findITerm GCLK] getNet]]
        if {[llength $gated_loads] > $cts(gate_bank_limit) || [span_of $gated_loads] > $cts(gate_reach)} {
            lappend trunk_gates $inst
        } else {
            lappend register_gates $inst
        }
    } elseif {[string match $cts(spare_pattern) [$inst getName]]} {
        lappend spare_flops $inst
    }
}
# A register gate behind a trunk gate whose bank spans more than
# cts(gate_reach) hangs at the top of that gate's subtree, beside it, with
# a subtree of its own. Fed at the leaves, its bank came out a subtree
# later than its neighbours (1 ns on r44's first tree), and driving its
# far leaves itself it broke the slew limit (1.4 ns on r43's trial).
set hung_gates {}
foreach gate $trunk_gates {
    set parent [[$gate findITerm GCLK] getNet]
    foreach iterm [clock_loads $parent] {
        set inst [$iterm getInst]
        if {![is_gate $inst]} continue
        if {[span_of [clock_loads [[$inst findITerm GCLK] getNet]]] > $cts(gate_reach)} {
            lappend hung_gates $inst $parent
        } else {
            lappend register_gates $inst
        }
    }
}

proc bank_of {gate} {
    lmap iterm [clock_loads [[$gate findITerm GCLK] getNet]] {
        if {[is_gate [$iterm getInst]]} continue
        set iterm
    }
}

# registers and SRAM pins of each branch, register gates' banks included
proc branch_registers {net} {
    global cts
    set found {}
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {[string match $cts(spare_pattern) [$inst getName]]} continue
        if {[is_gate $inst]} {
            set found [concat $found [bank_of $inst]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}
set branches {}
set ungated_registers {}
foreach iterm [clock_loads $clk_net] {
    set inst [$iterm getInst]
    if {[lsearch -exact $trunk_gates $inst] >= 0 || [string match $cts(spare_pattern) [$inst getName]]} continue
    if {[is_gate $inst]} {
        set ungated_registers [concat $ungated_registers [bank_of $inst]]
    } else {
        lappend ungated_registers $iterm
    }
}
foreach gate $trunk_gates {
    lappend branches [list [$gate findITerm CLK] [branch_registers [[$gate findITerm GCLK] getNet]]]
}

# The spare flops stay off the tree until the leaves are cut, so that a
# few sinks more or less never change the cut.
foreach spare $spare_flops {
    [$spare findITerm CLK] disconnect
}

set sinks {}
foreach iterm [clock_loads $clk_net] {
    if {[lsearch -exact $trunk_gates [$iterm getInst]] < 0} {
        lappend sinks $iterm
    }
}
foreach gate $trunk_gates {
    set sinks [concat $sinks [clock_loads [[$gate findITerm GCLK] getNet]]]
}
lassign [location_of $sinks] centre_x centre_y

# gates
# Long wires from one buffer to several branches cost most of a stage's
# delay, so the trunk gates sit together where the trunk ends, and each
# subtree carries its own long wire from there. A register gate sits at
# the middle of its bank.
foreach gate [concat $trunk_gates [dict keys $hung_gates]] {
    $gate setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
    $gate setPlacementStatus PLACED
}
dict for {gate parent} $hung_gates {
    [$gate findITerm CLK] disconnect
}
foreach gate $register_gates {
    set bank [bank_of $gate]
    if {[llength $bank]} {
        lassign [centroid $bank] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
}
set_padding
detailed_placement

# trunk
# The clk pin sits on the south edge; a root buffer at the pin and
# repeaters every trunk step carry it to the centre, where the trunk gates
# and the ungated root take the last step's wire without a buffer of
# their own.
set pin_box [[lindex [$clk_net getBTerms] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMax] / double($dbu)}]
set core [$block getCoreArea]
set root_y [expr {max($pin_y, [$core yMin] / double($dbu)) + $cts(root_inset)}]
set length [expr {abs($centre_x - $pin_x) + abs($centre_y - $root_y)}]
set steps [expr {max(1, int(ceil($length / $cts(trunk_step))))}]
set trunk_points [list [list $pin_x $root_y]]
for {set step 1} {$step < $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    lappend trunk_points [list [expr {$pin_x + $share * ($centre_x - $pin_x)}] [expr {$root_y + $share * ($centre_y - $root_y)}]]
}
set trunk_net $clk_net
set index 0
foreach trunk_point $trunk_points {
    set buffer [insert_buffer -net [$trunk_net getName] -buffer_cell $cts(trunk_buffer) -location $trunk_point \
        -buffer_name clk_trunk_$index -net_name clk_trunk_$index]
    set trunk_net [output_net [$block findInst [get_full_name $buffer]]]
    incr index
}
puts [format "clock tree: trunk of %d buffers over %.0f um to %.1f %.1f" [llength $trunk_points] $length $centre_x $centre_y]

# ungated root
# One buffer beside the trunk gates drives every ungated sink and register
# gate, so that each branch has a root where the balance below can add
# delay.
set ungated_inputs {}
foreach iterm [clock_loads $trunk_net] {
    if {[lsearch -exact $trunk_gates [$iterm getInst]] < 0} {
        lappend ungated_inputs $iterm
    }
}
set ungated_root [drive $ungated_inputs clk_ungated $cts(trunk_buffer)]
$ungated_root setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
set ungated_net [output_net $ungated_root]

# leaves
# The registers of the units that revision B changes get leaves of at most
# cts(eco_leaf_size) sinks, so that each can take its share of the new
# flops within the same slew.
set eco_modules [lmap {module register_sites gate_sites} $place(eco_room) { set module }]
proc in_eco_room {iterm} {
    global eco_modules
    foreach module $eco_modules {
        if {[string match $module.* [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

set leaves {}
set ungated_leaves {}
set eco_leaves {}
proc make_leaves {iterms limit name} {
    global cts leaves
    set made {}
    foreach group [regions $iterms $limit $cts(leaf_span)] {
        set leaf [drive $group $name $cts(leaf_start)]
        lappend leaves $leaf
        lappend made $leaf
    }
    return $made
}

set plain {}
set eco_sinks {}
foreach iterm [clock_loads $ungated_net] {
    if {[is_gate [$iterm getInst]]} continue
    if {[in_eco_room $iterm]} {
        lappend eco_sinks $iterm
    } else {
        lappend plain $iterm
    }
}
set ungated_leaves [make_leaves $plain $cts(leaf_size) clk_leaf]
set eco_leaves [make_leaves $eco_sinks $cts(eco_leaf_size) clk_eco_leaf]
set ungated_leaves [concat $ungated_leaves $eco_leaves]
foreach gate $trunk_gates {
    set name [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]
    make_leaves [bank_of $gate] $cts(leaf_size) ${name}_leaf
}

# A register gate drives a bank of up to cts(gate_direct) sinks within a
# leaf's span itself, as a leaf buffer would; a larger or wider bank gets
# leaves of its own.
foreach gate [concat $register_gates [dict keys $hung_gates]] {
    set bank [bank_of $gate]
    if {[llength [regions $bank $cts(gate_direct) $cts(leaf_span)]] > 1} {
        make_leaves $bank $cts(leaf_size) [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]_leaf
    }
}
puts "clock tree: [llength $leaves] leaves, [llength $ungated_leaves] of them ungated clk ([llength $eco_leaves] beside revision B's room), [llength $trunk_gates] trunk gates, [llength $register_gates] register gates"

# spare flops
# Each spare flop joins the nearest ungated clk leaf, so that it clocks on
# every edge whatever a later change uses it for.
foreach spare $spare_flops {
    lassign [$spare getLocation] x y
    set nearest ""
    set best 1e18
    foreach leaf $ungated_leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    [$spare findITerm CLK] connect [output_net $nearest]
}
puts "clock tree: [llength $spare_flops] spare flops on the nearest ungated leaves"

# leaf sizes
# Each leaf gets the smallest buffer whose slowest clock pin stays within
# cts(leaf_slew) at the slow corner on placement estimates, with the
# leaf's input slew set to cts(leaf_input_slew) until the tree above is
# built. The leaves are sized before the tree above, which sees their
# inputs but not how fast each leaf is. A leaf that the largest leaf
# buffer cannot hold to it is halved, the second half on a buffer beside
# the first. A leaf beside revision B's room is held to a tighter slew, in
# proportion to the flops that it will take: its share of cts(eco_flops),
# but never more than its own sinks, because each new flop joins a leaf
# beside the register that it pairs with.
proc leaf_slew {leaf} {
    set worst 0.0
    foreach iterm [clock_loads [output_net $leaf]] {
        set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
    }
    return $worst
}

proc size_leaf {leaf target} {
    global cts
    foreach cell $cts(leaf_buffers) {
        $leaf swapMaster [[ord::get_db] findMaster $cell]
        if {[leaf_slew $leaf] <= $target} {
            return 1
        }
    }
    return 0
}

proc split_leaf {leaf} {
    global block cts leaves ungated_leaves eco_leaves
    set iterms [clock_loads [output_net $leaf]]
    lassign [regions $iterms [expr {([llength $iterms] + 1) / 2}] 1e9] low high
    set input [[$leaf findITerm A] getNet]
    set twin [drive $high [$leaf getName]_split [[$leaf getMaster] getName]]
    [$twin findITerm A] disconnect
    [$twin findITerm A] connect $input
    lassign [centroid $low] x y
    $leaf setLocation $x $y
    lappend leaves $twin
    foreach list {ungated_leaves eco_leaves} {
        if {[lsearch -exact [set $list] $leaf] >= 0} {
            lappend $list $twin
        }
    }
    return $twin
}

set eco_share [expr {int(ceil(double($cts(eco_flops)) / max(1, [llength $eco_leaves])))}]
proc target_of {leaf} {
    global cts eco_leaves eco_share
    if {[lsearch -exact $eco_leaves $leaf] < 0} {
        return $cts(leaf_slew)
    }
    set base [llength [clock_loads [output_net $leaf]]]
    expr {$cts(leaf_slew) * $base / double($base + min($base, $eco_share))}
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]
proc hold_inputs {} {
    global leaves cts
    sta::remove_delay_slew_annotations
    foreach corner {slow fast} {
        set_assigned_transition -corner $corner $cts(leaf_input_slew) [get_pins [lmap leaf $leaves { pin_name [$leaf findITerm A] }]]
    }
}
hold_inputs
set pending $leaves
for {set round 0} {[llength $pending]} {incr round} {
    set split {}
    foreach leaf $pending {
        if {![size_leaf $leaf [target_of $leaf]]} {
            lappend split $leaf
        }
    }
    set pending {}
    foreach leaf $split {
        if {$round < $cts(split_rounds) && [llength [clock_loads [output_net $leaf]]] > 1} {
            lappend pending $leaf [split_leaf $leaf]
        } else {
            puts [format "clock tree: leaf %s over its slew, %.3f ns" [$leaf getName] [leaf_slew $leaf]]
        }
    }
    if {[llength $pending]} {
        puts "clock tree: [expr {[llength $pending] / 2}] leaves halved in round $round"
        estimate_parasitics -placement
        hold_inputs
    }
}
array set leaf_cells {}
set eco_worst 0.0
foreach leaf $leaves {
    incr leaf_cells([[$leaf getMaster] getName])
}
foreach leaf $eco_leaves {
    set eco_worst [expr {max($eco_worst, [leaf_slew $leaf])}]
}
puts "clock tree: leaf buffers [array get leaf_cells]"
puts [format "clock tree: %d leaves beside revision B's room, %d flops each to come, slowest clock pin %.3f ns" \
    [llength $eco_leaves] $eco_share $eco_worst]
sta::remove_delay_slew_annotations

# tree above the leaves
set subtree_nets [concat [list [$ungated_net getName]] \
    [lmap gate [concat $trunk_gates [dict keys $hung_gates]] { [[$gate findITerm GCLK] getNet] getName }] smp_clk]
puts "clock tree: [dict size $hung_gates] register gates hung at the top of their trunk gate's subtree"
clock_tree_synthesis -clk_nets $subtree_nets -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_buffer $cts(buffers) -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -max_slew $cts(tree_slew) -max_skew $cts(max_skew) -no_tree_balance
repair_clock_nets
dict for {gate parent} $hung_gates {
    [$gate findITerm CLK] connect $parent
}

# The tree builder puts a root buffer of its own behind the ungated root,
# so the ungated root goes, and that buffer takes the trunk's wire.
set ungated_loads [clock_loads $ungated_net]
if {[llength $ungated_loads] == 1 && ![[[[lindex $ungated_loads 0] getInst] getMaster] isSequential]} {
    set first [lindex $ungated_loads 0]
    $first disconnect
    $first connect $trunk_net
    odb::dbInst_destroy $ungated_root
    odb::dbNet_destroy $ungated_net
    set ungated_root [$first getInst]
    puts "clock tree: [$ungated_root getName] is the ungated root"
}
estimate_parasitics -placement

# Leaves again, on the slews that the tree above gives them: each is held
# to cts(built_slew), or to its own tighter target beside revision B's
# room, and one with an SRAM clock pin to cts(macro_slew), since the route
# into the macro's pin is longer than the estimate. A leaf over it takes
# the next sizes up. Only now, so that the tree above is built on the same
# leaves either way; the trim below takes up the time that they gain.
set resized 0
set still_over {}
set eco_short 0
foreach leaf $leaves {
    set target [expr {min($cts(built_slew), [target_of $leaf])}]
    set sizes $cts(leaf_buffers)
    set eco_leaf [expr {[lsearch -exact $eco_leaves $leaf] >= 0}]
    if {$eco_leaf} {
        set base [llength [clock_loads [output_net $leaf]]]
        set target [expr {min($target, $cts(eco_leaf_slew) * $base / double($base + $cts(eco_leaf_new)))}]
        set sizes $cts(eco_leaf_buffers)
    }
    foreach iterm [clock_loads [output_net $leaf]] {
        if {[[$iterm getInst] isBlock]} {
            set target $cts(macro_slew)
        }
    }
    if {[leaf_slew $leaf] <= $target} continue
    set size [lsearch -exact $sizes [[$leaf getMaster] getName]]
    foreach cell [lrange $sizes [expr {$size + 1}] end] {
        $leaf swapMaster [[ord::get_db] findMaster $cell]
        if {[leaf_slew $leaf] <= $target} break
    }
    incr resized
    if {[leaf_slew $leaf] > $target} {
        # Revision B's share alone halves no leaf, since a new leaf would
        # load the tree above.
        if {$eco_leaf && [leaf_slew $leaf] <= min($cts(built_slew), [target_of $leaf])} {
            incr eco_short
        } else {
            lappend still_over $leaf $target
        }
    }
}
puts "clock tree: $resized leaves sized up behind the tree, $eco_short beside revision B's room short of its share"

# A leaf still over on the largest leaf buffer is halved, both halves on
# the same input, since its routed clock pins would come out over the
# typical corner's limit.
set halves {}
foreach {leaf target} $still_over {
    lappend halves $leaf $target [split_leaf $leaf] $target
}
estimate_parasitics -placement
foreach {half target} $halves {
    if {![size_leaf $half $target]} {
        puts [format "clock tree: leaf %s over its slew on %s, %.3f ns" [$half getName] [[$half getMaster] getName] [leaf_slew $half]]
    }
}
puts "clock tree: [expr {[llength $still_over] / 2}] leaves halved behind the tree"

# balance
# Arrivals compare directly within a branch and, since every branch hangs
# from the trunk's last net, between branches too. The target is taken
# once, in the first round. An early group gets a delay cell in front of
# its root, the one that brings it nearest the target if that gains at
# least the tolerance, until its middle arrival is within the tolerance. A group short by less than any cell has its
# last delay cell swapped for a slower one. Each cell's delay is learnt
# from the rounds before.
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

proc balance {groups share name} {
    global cts block dbu expected
    set pending {}
    set still {}
    for {set round 0} {$round < $cts(balance_rounds)} {incr round} {
        estimate_parasitics -placement
        set middles {}
        foreach group $groups {
            lassign [arrivals [lindex $group 1]] low high
            lappend middles [expr {($low + $high) / 2.0}]
        }
        set sorted [lsort -real $middles]
        foreach {index cell before base} $pending {
            set expected($cell) [expr {($expected($cell) + $base + [lindex $middles $index] - $before) / 2.0}]
        }
        set pending {}
        if {$round == 0} {
            set target [lindex $sorted [expr {int(round($share * ([llength $sorted] - 1)))}]]
        }
        set moved [lmap group $groups middle $middles {
            if {![lindex $group 2]} continue
            set middle
        }]
        set moved [lsort -real $moved]
        puts [format "clock tree: %s round %d, target %.3f, %d groups of %d that may move, their middles %.3f to %.3f" \
            $name $round $target [llength $moved] [llength $groups] [lindex $moved 0] [lindex $moved end]]
        set next {}
        set index 0
        foreach group $groups middle $middles {
            lassign $group root group_sinks movable
            set need [expr {$target - $middle}]
            if {!$movable} {
                lappend next $group
                incr index
                continue
            }
            set chosen ""
            set best [expr {$need - $cts(balance_tolerance)}]
            foreach cell [array names expected] {
                if {abs($need - $expected($cell)) <= $best} {
                    set chosen $cell
                    set best [expr {abs($need - $expected($cell))}]
                }
            }
            set last [$root getInst]
            if {$chosen ne "" && $need > $cts(balance_tolerance)} {
                lassign [$last getLocation] x y
                set buffer [insert_buffer -load_pins [list [pin_name $root]] -buffer_cell $chosen \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name $name -net_name $name]
                set root [[$block findInst [get_full_name $buffer]] findITerm A]
                lappend pending $index $chosen $middle 0.0
            } elseif {$need > $cts(balance_tolerance) && [string match $name* [$last getName]]} {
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
            lappend next [list $root $group_sinks $movable]
            incr index
        }
        set groups $next
        if {![llength $pending]} break
    }
    return $groups
}
array set expected $cts(delay_cells)

# Within each branch first: every leaf and register gate of the ungated
# branch, where the port registers are, moves towards the cts(trim_share)
# point of the branch's arrivals, since the tree above sees the leaves'
# inputs and not how fast each leaf is. In a gated branch only its
# register gates move, against its leaves.
proc bank_registers {gate} {
    global cts
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [clock_loads $net] {
                set inst [$iterm getInst]
                if {[string match $cts(spare_pattern) [$inst getName]]} continue
                if {[$inst isBlock] || [[$inst getMaster] isSequential]} {
                    lappend found $iterm
                } else {
                    lappend next [output_net $inst]
                }
            }
        }
        set nets $next
    }
    return $found
}
set ungated_groups {}
foreach leaf $leaves {
    set group [list [$leaf findITerm A] [clock_loads [output_net $leaf]]]
    if {[lsearch -exact $ungated_leaves $leaf] >= 0} {
        lappend ungated_groups [concat $group 1]
    }
}
set owner [dict create]
foreach iterm $ungated_registers {
    dict set owner [$iterm getInst] 1
}
foreach gate $register_gates {
    set bank [bank_registers $gate]
    if {[llength $bank] && [dict exists $owner [[lindex $bank 0] getInst]]} {
        lappend ungated_groups [list [$gate findITerm CLK] $bank 1]
    }
}
balance $ungated_groups $cts(trim_share) clk_trim
foreach branch $branches {
    set groups {}
    set nested 0
    set owner [dict create]
    foreach iterm [lindex $branch 1] {
        dict set owner [$iterm getInst] 1
    }
    foreach leaf $leaves {
        if {[lsearch -exact $ungated_leaves $leaf] >= 0} continue
        set loads [clock_loads [output_net $leaf]]
        if {[dict exists $owner [[lindex $loads 0] getInst]]} {
            lappend groups [list [$leaf findITerm A] $loads 0]
        }
    }
    foreach nested_gate $register_gates {
        set bank [bank_registers $nested_gate]
        if {[llength $bank] && [dict exists $owner [[lindex $bank 0] getInst]]} {
            lappend groups [list [$nested_gate findITerm CLK] $bank 1]
            incr nested
        }
    }
    if {$nested} {
        balance $groups $cts(trim_share) clk_trim
    }
}

# Then each branch as a whole, on the latest one.
set branches [linsert $branches 0 [list [$ungated_root findITerm A] $ungated_registers]]
set branches [lmap branch $branches { concat $branch 1 }]
balance $branches 1.0 clk_balance
puts "clock tree: delays learnt [array get expected]"
detailed_placement

# constraints again, now that the port budgets can follow the tree
read_constraints 1
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3

# The repairs below may resize or remove cells placed by hand, so the
# clock cells are held while they run and freed again for revision B.
proc clock_cells {} {
    set found {}
    set nets [list [[ord::get_db_block] findNet clk] [[ord::get_db_block] findNet smp_clk]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [clock_loads $net] {
                set inst [$iterm getInst]
                if {[$inst isBlock] || (![is_gate $inst] && [[$inst getMaster] isSequential])} continue
                lappend found $inst
                lappend next [output_net $inst]
            }
        }
        set nets $next
    }
    return $found
}
proc clock_census {label} {
    array set count {}
    foreach inst [clock_cells] {
        incr count([[$inst getMaster] getName])
    }
    puts "clock tree: $label [lsort -stride 2 [array get count]]"
}
clock_census "cells before repair"
set held [lmap inst [clock_cells] { $inst getName }]
set_dont_touch [get_cells $held]
hold_spare_flops

repair_nets
repair_timing -setup -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement -verbose
unset_dont_touch [get_cells $held]
clock_census "cells after repair"

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
save_stage 8_clock_tree
