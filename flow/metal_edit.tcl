# Gate edits of a metal-only change, on the routed database: ECO_FROM, ECO_EDITS, ECO_STAGE

source [file dirname [info script]]/common.tcl
read_views
read_db $::env(ECO_FROM)
read_constraints 1
set_thread_count $eco(threads)
set block [ord::get_db_block]

set changed [dict create]
set taken {}

# Names in the database keep the escapes of their brackets.
proc name_of {object} {
    string map {\\ {}} [$object getName]
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "metal edit: no instance $name"
    }
    return $inst
}

# A spare is taken before any of its pins moves: dont_touch would refuse
# the edit, and it is set again on every gate at the end.
proc take {name} {
    global taken
    if {![string match spare_* $name]} {
        error "metal edit: $name is not a spare"
    }
    if {$name in $taken} {
        error "metal edit: $name is taken twice"
    }
    set inst [instance $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend ::tie_nets $net
        }
    }
    lappend taken $name
}
set tie_nets {}

proc pin_of {name pin} {
    global taken
    set inst [instance $name]
    if {[$inst isDoNotTouch]} {
        error "metal edit: $name is dont_touch and was not taken"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal edit: $name has no pin $pin"
    }
    return $iterm
}

# Each net's pins as they were before the change first touched it
proc net_pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [list [name_of [$iterm getInst]] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend names [list PIN [$bterm getName]]
    }
    lsort $names
}
set original_pins [dict create]
proc remember {net} {
    global original_pins
    if {![dict exists $original_pins [name_of $net]]} {
        dict set original_pins [name_of $net] [net_pin_names $net]
    }
}

proc disconnect {name pin} {
    global changed
    set iterm [pin_of $name $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        remember $net
        dict set changed [name_of $net] 1
        $iterm disconnect
    }
}

proc net_of {name pin} {
    set net [[pin_of $name $pin] getNet]
    if {$net eq "NULL"} {
        error "metal edit: $name/$pin is on no net"
    }
    return [name_of $net]
}

# A net that does not exist yet is made under the change's own name.
proc connect {name pin net_name} {
    global changed
    disconnect $name $pin
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match revc_* $net_name]} {
            error "metal edit: no net $net_name, and new nets are named revc_*"
        }
        set net [odb::dbNet_create $block $net_name]
    }
    remember $net
    if {[$net isDoNotTouch] && [string match spare_* $net_name]} {
        $net setDoNotTouch 0
        lappend ::tie_nets $net
    }
    [pin_of $name $pin] connect $net
    dict set changed $net_name 1
}

# A taken spare flop stands for a register of the new netlist, whose name
# the proof gives it.
set registers {}
proc register {name register_name} {
    global registers taken
    if {$name ni $taken || ![[[instance $name] getMaster] isSequential]} {
        error "metal edit: $name is not a taken spare flop"
    }
    lappend registers [list $name $register_name]
}

# Queries that find the nets and spares of an edit on a netlist whose
# generated names differ from the one that the edit was written on

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "metal edit: no net $name"
    }
    return $net
}

# A register keeps its RTL name with a suffix that says its kind.
proc find_register {name} {
    global registers_by_name
    if {![info exists registers_by_name]} {
        set registers_by_name [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isSequential]} {
                dict lappend registers_by_name [lindex [split [name_of $inst] \$] 0] [name_of $inst]
            }
        }
    }
    set found {}
    if {[dict exists $registers_by_name $name]} {
        set found [dict get $registers_by_name $name]
    }
    if {[llength $found] != 1} {
        error "metal edit: [llength $found] registers named $name, one expected"
    }
    return [lindex $found 0]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "metal edit: no port $name"
    }
    return [name_of [$bterm getNet]]
}

proc family {inst} {
    regsub {_\d+$} [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] {} name
    return $name
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# middle of the instances that an edit reads or drives
proc centre {names} {
    set xs 0
    set ys 0
    foreach name $names {
        lassign [[instance $name] getLocation] x y
        incr xs $x
        incr ys $y
    }
    list [expr {$xs / [llength $names]}] [expr {$ys / [llength $names]}]
}

# The Liberty function of a gate's output as a Tcl expression over the
# values of its input nets. The nets are keyed by number there, since
# their names hold brackets.
set functions [dict create]
set keys [dict create]
proc key {net_name} {
    global keys
    if {![dict exists $keys $net_name]} {
        dict set keys $net_name n[dict size $keys]
    }
    dict get $keys $net_name
}
proc gate_function {iterm} {
    global functions
    set master [[$iterm getInst] getMaster]
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![dict exists $functions $key]} {
        set function ""
        foreach lib_pin [get_lib_pins -quiet */$key] {
            set function [get_property $lib_pin function]
            if {$function ne ""} break
        }
        dict set functions $key $function
    }
    set function [dict get $functions $key]
    if {$function eq "" || [$master isSequential]} {
        return ""
    }
    set inputs [dict create]
    foreach input [signal_iterms [$iterm getInst]] {
        if {[$input isOutputSignal]} continue
        set net [$input getNet]
        if {$net eq "NULL"} {
            return ""
        }
        dict set inputs [[$input getMTerm] getName] [name_of $net]
    }
    set body [string map {* & + |} $function]
    set expression ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[^A-Za-z_]+} $body] {
        if {[regexp {^[A-Za-z_]} $token]} {
            if {![dict exists $inputs $token]} {
                return ""
            }
            append expression "\$value([key [dict get $inputs $token]])"
        } else {
            append expression $token
        }
    }
    list $expression [dict values $inputs]
}

proc driver_of {net_name} {
    set iterm [driver $net_name]
    if {$iterm eq ""} {
        error "metal edit: net $net_name has no driving cell"
    }
    name_of [$iterm getInst]
}

proc driver {net_name} {
    foreach iterm [[find_net $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The combinational logic in front of a net, depth gates deep, stopping
# at registers, ports and the nets in stops. Gates come in the order in
# which they can be evaluated.
proc cone {net_name depth {stops {}}} {
    set ::cone_gates {}
    set ::cone_leaves {}
    set ::cone_depth [dict create]
    cone_visit $net_name $depth $stops
    list $::cone_gates $::cone_leaves
}
proc cone_visit {net_name depth stops} {
    if {[dict exists $::cone_depth $net_name]} return
    dict set ::cone_depth $net_name $depth
    set iterm [driver $net_name]
    set function [expr {$iterm eq "" || $net_name in $stops || $depth == 0 ? "" : [gate_function $iterm]}]
    if {$function eq ""} {
        lappend ::cone_leaves $net_name
        return
    }
    foreach input [lindex $function 1] {
        cone_visit $input [expr {$depth - 1}] $stops
    }
    lappend ::cone_gates [list [key $net_name] [lindex $function 0]]
}

# Every value of every net of a cone, one table row for each setting of
# its leaves.
proc cone_table {gates leaves} {
    if {[llength $leaves] > 14} {
        error "metal edit: a cone of [llength $leaves] inputs is too wide to evaluate"
    }
    set rows {}
    for {set row 0} {$row < (1 << [llength $leaves])} {incr row} {
        set bit 0
        foreach leaf $leaves {
            set value([key $leaf]) [expr {($row >> $bit) & 1}]
            incr bit
        }
        foreach gate $gates {
            set value([lindex $gate 0]) [expr [lindex $gate 1]]
        }
        lappend rows [array get value]
    }
    return $rows
}

# The select of a register's hold logic: the net of the cone in front of
# D that, low, makes D repeat Q and, high, makes D independent of Q. The
# one nearest D is taken.
proc find_select {register} {
    set d [net_of $register D]
    set q [net_of $register Q]
    lassign [cone $d 3] gates leaves
    if {$q ni $leaves} {
        error "metal edit: $register/Q is not within three gates of its D"
    }
    set rows [lmap row [cone_table $gates $leaves] { dict create {*}$row }]
    set flip [expr {1 << [lsearch -exact $leaves $q]}]
    # A select may be active low, as the NAND of a decode and a strobe.
    set best ""
    set best_level 1
    foreach candidate [dict keys $::cone_depth] {
        if {$candidate in [list $q $d]} continue
        foreach level {1 0} {
            set seen {}
            set holds 1
            for {set index 0} {$index < [llength $rows]} {incr index} {
                set values [lindex $rows $index]
                set flipped [lindex $rows [expr {$index ^ $flip}]]
                set select [dict get $values [key $candidate]]
                if {[dict get $flipped [key $candidate]] != $select ||
                    ($select != $level && [dict get $values [key $d]] != [dict get $values [key $q]]) ||
                    ($select == $level && [dict get $values [key $d]] != [dict get $flipped [key $d]])} {
                    set holds 0
                    break
                }
                dict set seen $select 1
            }
            if {$holds && [dict size $seen] == 2 &&
                ($best eq "" || [dict get $::cone_depth $candidate] > [dict get $::cone_depth $best])} {
                set best $candidate
                set best_level $level
            }
        }
    }
    if {$best eq ""} {
        error "metal edit: no select found in the logic in front of $register/D"
    }
    return [list $best $best_level]
}

# The input of a gate that, low, hides the gate's input on pin; the
# nets in skip are never the partner (a register's own output, which in
# an a21boi hides the data input too).
proc and_partner {iterm {skip {}}} {
    set inst [$iterm getInst]
    set pin_net [name_of [$iterm getNet]]
    set output ""
    foreach candidate [signal_iterms $inst] {
        if {[$candidate isOutputSignal]} {
            set output $candidate
        }
    }
    set function [gate_function $output]
    if {$function eq ""} {
        return ""
    }
    lassign $function expression inputs
    set partners {}
    foreach partner $inputs {
        if {$partner eq $pin_net || $partner in $skip} continue
        set hides 1
        foreach row [cone_table [list [list out $expression]] $inputs] {
            array set value $row
            if {$value([key $partner]) != 0} continue
            set value([key $pin_net]) [expr {1 - $value([key $pin_net])}]
            if {[expr $expression] != $value(out)} {
                set hides 0
                break
            }
        }
        if {$hides} {
            lappend partners $partner
        }
    }
    if {[llength $partners] != 1} {
        return ""
    }
    return [lindex $partners 0]
}

# Buffered and inverted copies of a net: {net inverted} pairs.
proc copies {net_name {depth 6}} {
    set found [list [list $net_name 0]]
    set front [list [list $net_name 0]]
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach pair $front {
            lassign $pair name inverted
            foreach iterm [[find_net $name] getITerms] {
                if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
                set inst [$iterm getInst]
                foreach output [signal_iterms $inst] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    set function [gate_function $output]
                    if {[llength [lindex $function 1]] != 1} continue
                    set copy [name_of [$output getNet]]
                    if {[lindex $function 0] eq "\$value([key $name])"} {
                        set pair [list $copy $inverted]
                    } elseif {[lindex $function 0] eq "!\$value([key $name])"} {
                        set pair [list $copy [expr {!$inverted}]]
                    } else {
                        continue
                    }
                    if {[lsearch -exact -index 0 $found $copy] < 0} {
                        lappend found $pair
                        lappend next $pair
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# The net ANDed with a register's output in the gates that reach
# reader/D within depth gates. Every such term must name the same net.
proc read_partner {register reader {depth 5}} {
    lassign [cone [net_of $reader D] $depth] gates leaves
    set reaches [dict keys $::cone_depth]
    set partners {}
    foreach pair [copies [net_of $register Q] 2] {
        if {[lindex $pair 1]} continue
        foreach iterm [[find_net [lindex $pair 0]] getITerms] {
            if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isSequential]} continue
            set output [driver_of_inst [$iterm getInst]]
            if {$output eq "" || [name_of [$output getNet]] ni $reaches} continue
            set partner [and_partner $iterm]
            if {$partner ne "" && $partner ni $partners} {
                lappend partners $partner
            }
        }
    }
    if {[llength $partners] != 1} {
        error "metal edit: [llength $partners] read terms of $register in front of $reader/D, one expected"
    }
    return [lindex $partners 0]
}

# The net ANDed with a copy of a port in the logic in front of register/D.
proc port_partner {register port {depth 4}} {
    set port_copies [lmap pair [copies [port_net $port]] { lindex $pair 0 }]
    lassign [cone [net_of $register D] $depth] gates leaves
    set partners {}
    foreach net_name [dict keys $::cone_depth] {
        set iterm [driver $net_name]
        if {$iterm eq "" || [gate_function $iterm] eq ""} continue
        foreach input [signal_iterms [$iterm getInst]] {
            if {[$input isOutputSignal] || [name_of [$input getNet]] ni $port_copies} continue
            set partner [and_partner $input [list [net_of $register Q]]]
            if {$partner ne "" && $partner ni $partners} {
                lappend partners $partner
            }
        }
    }
    if {[llength $partners] != 1} {
        error "metal edit: [llength $partners] terms of $port in front of $register/D, one expected"
    }
    return [lindex $partners 0]
}

proc driver_of_inst {inst} {
    foreach iterm [signal_iterms $inst] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# A net that must be the AND of the given nets, checked on its cone.
proc expect_and {net_name inputs what {level 1}} {
    lassign [cone $net_name 6 $inputs] gates leaves
    if {[lsort $leaves] ne [lsort $inputs]} {
        # The net may be built from the inputs' own leaves rather than
        # from the inputs: both are then compared on those leaves.
        set ::cone_gates {}
        set ::cone_leaves {}
        set ::cone_depth [dict create]
        foreach net [concat [list $net_name] $inputs] {
            cone_visit $net 6 {}
        }
        set gates $::cone_gates
        set leaves $::cone_leaves
    }
    foreach row [cone_table $gates $leaves] {
        array set value $row
        set all 1
        foreach input $inputs {
            set all [expr {$all & $value([key $input])}]
        }
        if {$value([key $net_name]) != ($level ? $all : !$all)} {
            error "metal edit: $what $net_name is not the [expr {$level ? "AND" : "NAND"}] of $inputs"
        }
    }
}

# Wiring above the layers that the change routes on, which must stay.
set top_level [[[ord::get_db_tech] findLayer [lindex [split $eco(metal_layers) -] 1]] getRoutingLevel]
proc upper_layers {net_name} {
    global top_level
    set wire [[find_net $net_name] getWire]
    set layers {}
    if {$wire eq "NULL"} {
        return $layers
    }
    set path_itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $path_itr $wire
    while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level && [$layer getName] ni $layers} {
                lappend layers [$layer getName]
            }
        }
    }
    return $layers
}

# The copy of a net that already runs nearest a point, of those whose
# wiring the change may route again: {net inverted}. The distance counts
# to the copy's nearest pin, because the driver's own place says nothing
# of how far its wire must grow; a copy near the port and far from the
# loads left a weak driver with 3.7 ns of slew. Polarity only breaks ties,
# since a spare inverter costs less than a long branch.
proc nearest_copy {net_name x y inverted {depth 6}} {
    set best {}
    foreach pair [copies $net_name $depth] {
        lassign $pair copy copy_inverted
        if {[driver $copy] eq "" || [llength [upper_layers $copy]]} continue
        set reach ""
        foreach iterm [[find_net $copy] getITerms] {
            set pin_distance [distance [$iterm getInst] $x $y]
            if {$reach eq "" || $pin_distance < $reach} {
                set reach $pin_distance
            }
        }
        set cost [expr {2 * $reach + ($copy_inverted != $inverted)}]
        puts [format "metal query: copy %-30s inverted %d, %5.0f um from the loads" $copy $copy_inverted \
            [expr {$reach / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost {*}$pair]
        }
    }
    if {![llength $best]} {
        error "metal edit: no copy of $net_name below met4"
    }
    lrange $best 1 2
}

# The net at the top of the buffer and inverter chain that drives a net
# (a port, a register's output or a gate of more than one input), and
# whether the net is that one inverted.
proc tree_root {net_name} {
    set inverted 0
    for {set level 0} {$level < 40} {incr level} {
        set iterm [driver $net_name]
        if {$iterm eq ""} break
        set function [gate_function $iterm]
        if {$function eq "" || [llength [lindex $function 1]] != 1} break
        set input [lindex $function 1 0]
        if {[lindex $function 0] eq "!\$value([key $input])"} {
            set inverted [expr {!$inverted}]
        } elseif {[lindex $function 0] ne "\$value([key $input])"} {
            break
        }
        set net_name $input
    }
    list $net_name $inverted
}

# Spares that nothing uses: outputs open, inputs on their cluster's
# tie-low net, and flops clocked from an ungated leaf of clk.
proc cluster_low {inst} {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
        return ""
    }
    set tie [[ord::get_db_block] findInst ${cluster}_tie]
    if {$tie eq "NULL" || [[$tie findITerm LO] getNet] eq "NULL"} {
        return ""
    }
    name_of [[$tie findITerm LO] getNet]
}
proc ungated_clock {net_name} {
    for {set level 0} {$level < 40} {incr level} {
        set net [find_net $net_name]
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
        }
        set iterm [driver $net_name]
        if {$iterm eq "" || [string match *dlclkp* [family [$iterm getInst]]]} {
            return 0
        }
        set function [gate_function $iterm]
        if {[llength [lindex $function 1]] != 1 || [lindex $function 0] ne "\$value([key [lindex $function 1]])"} {
            return 0
        }
        set net_name [lindex $function 1]
    }
    return 0
}
proc spare_free {inst} {
    set low [cluster_low $inst]
    if {$low eq ""} {
        return 0
    }
    set sequential [[$inst getMaster] isSequential]
    foreach iterm [signal_iterms $inst] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$sequential} {
            if {$pin eq "D" && ($net eq "NULL" || [name_of $net] ne $low)} {
                return 0
            }
            if {$pin eq "CLK" && ($net eq "NULL" || ![ungated_clock [name_of $net]])} {
                return 0
            }
        } elseif {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return 0
            }
        } elseif {$net eq "NULL" || [name_of $net] ne $low} {
            return 0
        }
    }
    return 1
}

# Free spares of the given types, all from the cluster nearest a point
# that has them free, taken. A group of gates that wires among itself
# stays in one cluster: spread over two, its short nets grew to 1 ns of
# slew.
proc index_clusters {} {
    global spare_clusters
    if {![info exists spare_clusters]} {
        set spare_clusters [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp {^(spare_\d+)_} [name_of $inst] -> cluster]} {
                dict lappend spare_clusters $cluster $inst
            }
        }
    }
}
# Signal pins round a point, as a measure of the wiring that the route
# must pass there: every pin of the other cells, counted once on a grid of
# 10 um, and the pins that the change has already joined to its spares.
set crowd_reach_um 25.0
proc crowding {x y} {
    global pin_grid taken crowd_reach_um
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set bin [expr {10 * $units}]
    if {![info exists pin_grid]} {
        set pin_grid [dict create]
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]]} continue
            set pins 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    incr pins
                }
            }
            if {!$pins} continue
            lassign [$inst getLocation] inst_x inst_y
            dict incr pin_grid "[expr {$inst_x / $bin}],[expr {$inst_y / $bin}]" $pins
        }
    }
    set reach [expr {round($crowd_reach_um * $units)}]
    set count 0
    for {set i [expr {($x - $reach) / $bin}]} {$i <= ($x + $reach) / $bin} {incr i} {
        for {set j [expr {($y - $reach) / $bin}]} {$j <= ($y + $reach) / $bin} {incr j} {
            if {[dict exists $pin_grid "$i,$j"]} {
                incr count [dict get $pin_grid "$i,$j"]
            }
        }
    }
    foreach name $taken {
        set inst [$block findInst $name]
        lassign [$inst getLocation] inst_x inst_y
        if {abs($inst_x - $x) > $reach || abs($inst_y - $y) > $reach} continue
        foreach iterm [signal_iterms $inst] {
            if {[$iterm getNet] ne "NULL" && [name_of [$iterm getNet]] ne [cluster_low $inst]} {
                incr count
            }
        }
    }
    return $count
}

# The cluster nearest the loads that holds every type free. Of the
# clusters within spare_slack_um of the nearest, the one in the least
# crowded place is taken: a cluster beside the tracker's dense wiring left
# 34 shorts round its pins where one 6 um further off routed clean (r88).
# Clusters named in avoid give nothing.
set spare_slack_um 30.0
proc spares {types x y {avoid {}}} {
    global taken spare_clusters spare_slack_um
    index_clusters
    set candidates {}
    dict for {cluster insts} $spare_clusters {
        if {$cluster in $avoid} continue
        set chosen {}
        set far 0
        foreach type $types {
            set found ""
            foreach inst $insts {
                if {[family $inst] eq $type && [name_of $inst] ni $taken && $inst ni $chosen && [spare_free $inst]} {
                    set found $inst
                    break
                }
            }
            if {$found eq ""} {
                set chosen {}
                break
            }
            lappend chosen $found
            set far [expr {max($far, [distance $found $x $y])}]
        }
        if {[llength $chosen]} {
            lappend candidates [list $far $cluster $chosen]
        }
    }
    if {![llength $candidates]} {
        error "metal edit: no cluster with free spares $types"
    }
    set candidates [lsort -integer -index 0 $candidates]
    set slack [expr {[lindex $candidates 0 0] + $spare_slack_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set best {}
    set best_crowding 0
    foreach candidate $candidates {
        lassign $candidate far cluster chosen
        if {$far > $slack} break
        lassign [centre [lmap inst $chosen { name_of $inst }]] centre_x centre_y
        set count [crowding $centre_x $centre_y]
        puts [format "metal query: cluster %-10s %5.0f um, %4d pins round it" $cluster \
            [expr {$far / double([[ord::get_db_block] getDbUnitsPerMicron])}] $count]
        if {![llength $best] || $count < $best_crowding} {
            set best $chosen
            set best_crowding $count
        }
    }
    set names {}
    foreach inst $best {
        take [name_of $inst]
        puts [format "metal query: %-8s %-18s %5.0f um from its loads" [family $inst] [name_of $inst] \
            [expr {[distance $inst $x $y] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
        lappend names [name_of $inst]
    }
    return $names
}

# cluster of a taken spare
proc cluster_of {name} {
    if {![regexp {^(spare_\d+)_} $name -> cluster]} {
        error "metal edit: $name is no spare"
    }
    return $cluster
}

proc spare {type x y} {
    lindex [spares [list $type] $x $y] 0
}

# A reused net whose own small gate cannot also drive a long branch to the
# spares is carried to them by a free spare buffer, or by two free spare
# inverters of one cluster, whichever lies nearest a pin of the net. The
# gate's own branch then ends beside its other loads. With loads "move",
# those loads move to the carrying spare as well, but for those right
# beside the gate; with carrier "buffer", only a buffer carries it.
proc carried {net_name new_name {loads keep} {carrier any} {keep_reach 10.0}} {
    global taken spare_clusters
    index_clusters
    set pins [lmap iterm [[find_net $net_name] getITerms] { $iterm getInst }]
    set best {}
    set best_distance 0
    dict for {cluster insts} $spare_clusters {
        set buffers {}
        set inverters {}
        foreach inst $insts {
            if {[name_of $inst] in $taken || ![spare_free $inst]} continue
            switch -- [family $inst] {
                buf { lappend buffers $inst }
                inv { lappend inverters $inst }
            }
        }
        # A long branch takes a buffer alone: two inv_2 carried
        # ahb_hwdata[5] 800 um from the south edge to 10 pins at 1.17 ns
        # of slew, where the cluster's buf_8 stood 5 um further from the
        # net (r75).
        set options [lmap buffer $buffers { list $buffer }]
        if {$carrier ne "buffer" && [llength $inverters] >= 2} {
            lappend options [lrange $inverters 0 1]
        }
        foreach option $options {
            lassign [[lindex $option 0] getLocation] x y
            set near [tcl::mathfunc::min {*}[lmap pin $pins { distance $pin $x $y }]]
            if {![llength $best] || $near < $best_distance} {
                set best $option
                set best_distance $near
            }
        }
    }
    if {![llength $best]} {
        error "metal edit: no free spare to carry $net_name"
    }
    foreach inst $best {
        take [name_of $inst]
        puts [format "metal query: %-8s %-18s %5.0f um from a pin of %s" [family $inst] [name_of $inst] \
            [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}] $net_name]
    }
    # Loads within keep_reach um of the gate stay on it: on r73's
    # revision B a load 4 um from the enable read decode's gate, moved to
    # the carrier, left the two nets shorted beside the gate (r74).
    set moved {}
    if {$loads eq "move"} {
        set gate [[driver $net_name] getInst]
        lassign [$gate getLocation] gate_x gate_y
        set keep_reach [expr {$keep_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
        foreach iterm [[find_net $net_name] getITerms] {
            if {![$iterm isOutputSignal] && [distance [$iterm getInst] $gate_x $gate_y] > $keep_reach} {
                lappend moved [name_of [$iterm getInst]] [[$iterm getMTerm] getName]
            }
        }
        puts "metal query: [expr {[llength $moved] / 2}] loads of $net_name move to its carrier"
    }
    if {$loads eq "keep"} {
        keep_wiring $net_name
    }
    if {[llength $best] == 1} {
        set buffer [name_of [lindex $best 0]]
        connect $buffer A $net_name
        connect $buffer X $new_name
    } else {
        lassign [lmap inst $best { name_of $inst }] first second
        connect $first A $net_name
        connect $first Y ${new_name}_n
        connect $second A ${new_name}_n
        connect $second Y $new_name
    }
    foreach {name pin} $moved {
        connect $name $pin $new_name
    }
    return $new_name
}

# A reused net that should keep its own wiring and take its new pins by
# a branch, so that its other loads see only the branch
set keep_wiring {}
proc keep_wiring {net_name} {
    lappend ::keep_wiring $net_name
}

proc found {what net_name} {
    puts [format "metal query: %-34s %s" $what $net_name]
    return $net_name
}

source $::env(ECO_EDITS)

foreach name $taken {
    set inst [instance $name]
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# The changed nets lose their wires and are routed again alone, below
# met4. A reused net that revision B routed on met4, which the change must
# hold, keeps its wiring when the change only adds gate pins to it: the
# new pins join it by a branch from one of its own pins
# (flow/metal_route.tcl). Which reused nets run on met4 changes with each
# layout of revision B (runs/r68_port_spares.rst). Kept for every reused
# net, the wiring walled in most pins that a branch could start from
# (r78), so other nets keep theirs only where the edit asks (keep_wiring),
# and are routed again whole when every pin is walled in.
set branches {}
foreach net_name [lsort [dict keys $changed]] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "metal edit: net $net_name is gone"
    }
    set upper [upper_layers $net_name]
    set before [dict get $original_pins $net_name]
    set now [net_pin_names $net]
    set added [lmap pin $now { if {$pin in $before} continue; set pin }]
    set removed [lmap pin $before { if {$pin in $now} continue; set pin }]
    set kept [expr {[lsearch -exact $keep_wiring $net_name] >= 0}]
    if {([llength $upper] || $kept) && [$net getWire] ne "NULL" && ![llength $removed] && [llength $added] &&
        [lsearch -exact -index 0 $added PIN] < 0} {
        # taps: the net's own pins, nearest the new ones first; the route
        # takes the first whose pin the held wiring leaves open
        lassign [centre [lmap pin $added { lindex $pin 0 }]] x y
        set tap_pins {}
        foreach pin $before {
            if {[lindex $pin 0] eq "PIN"} continue
            lappend tap_pins [list [distance [instance [lindex $pin 0]] $x $y] $pin]
        }
        set tap_pins [lmap pair [lsort -integer -index 0 $tap_pins] { lindex $pair 1 }]
        lappend branches [list $net_name $tap_pins $added [expr {[llength $upper] > 0}]]
        puts [format "metal edit: net %s keeps its wiring%s; %d new pins join it by a branch from one of its %d pins" \
            $net_name [expr {[llength $upper] ? " on [join $upper ,]" : ""}] [llength $added] [llength $tap_pins]]
        continue
    }
    if {[llength $upper]} {
        error "metal edit: net $net_name is routed on $upper, which the change must hold, and the change does more than add gate pins to it"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal edit: [llength $taken] spares taken, [dict size $changed] nets to route again"

set channel [open $build/${::env(ECO_STAGE)}_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
set channel [open $build/${::env(ECO_STAGE)}_branches.txt w]
foreach branch $branches {
    puts $channel $branch
}
close $channel
set channel [open $build/${::env(ECO_STAGE)}_spares.txt w]
puts $channel [join [lsort $taken] "\n"]
close $channel
set channel [open $build/${::env(ECO_STAGE)}_registers.txt w]
foreach pair $registers {
    puts $channel $pair
}
close $channel

save_stage $::env(ECO_STAGE)
