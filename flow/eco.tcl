# Revision-B ECO on the routed base database

source [file dirname [info script]]/common.tcl
set_thread_count $eco(threads)
source $::env(ECO_PATCH)

read_views
read_db $::env(ECO_BASE_DB)
read_constraints 1
set db [ord::get_db]
set block [ord::get_db_block]

# pins of every net before the edits
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set before [net_pins]

# clock arrival at every clock pin of the base, on placement estimates
proc clock_pins {} {
    set values [dict create]
    foreach pin [get_pins */CLK] {
        dict set values [string map {\\ {}} [get_full_name $pin]] \
            [list [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
    }
    return $values
}
estimate_parasitics -placement
set clock_before [clock_pins]

remove_fillers
set_routing_layers -signal $common(signal_layers) -clock $common(clock_layers)
foreach {layer share} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
dump_step 13_eco read

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the base"
    }
    return $inst
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected in the base"
    }
    return [$iterm getNet]
}

proc escape_net {name} {
    string map {[ \\[ ] \\]} $name
}

# scan chains, traced from each scan input through buffers and inverters
proc chain_next {net} {
    global scan
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match "$scan(output)\\\[*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[llength [$inst getITerms]] <= 6 && $pin eq "A" && [[$inst getMaster] findMTerm SCD] eq "NULL"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}
proc trace_chains {} {
    global scan
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < $scan(chains)} {incr chain} {
        set net [[$block findBTerm $scan(input)\[$chain\]] getNet]
        set flops {}
        while 1 {
            set next [chain_next $net]
            if {[llength $next] != 1} {
                error "eco: chain $chain splits or ends after [llength $flops] flops"
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} break
            lappend flops $object
            set net [net_of $object Q]
        }
        if {$object ne "$scan(output)\[$chain\]"} {
            error "eco: chain $chain ends at $object"
        }
        lappend chains $flops
    }
    return $chains
}

set base_chains [trace_chains]

# registers renamed by synthesis
foreach pair $patch(renames) {
    lassign $pair old new
    [find_inst $old] rename $new
}
if {[llength $patch(removed)]} {
    error "eco: registers removed by revision B are not handled: $patch(removed)"
}

# nets at the cones' ends
set net_map [dict create]
dict for {name leaf} $patch(leaves) {
    lassign $leaf kind owner pin
    switch $kind {
        port {
            set net [[$block findBTerm $owner] getNet]
        }
        register - macro - input {
            set net [net_of [find_inst $owner] $pin]
        }
        net {
            set net [$block findNet [escape_net $owner]]
            if {$net eq "NULL"} {
                error "eco: no net $owner in the base"
            }
        }
        default {
            error "eco: leaf $name of unknown kind $kind"
        }
    }
    dict set net_map $name $net
}

# Every other net of the patch is new. It takes a plain numbered name,
# since synthesis names such as _012345_ recur in the base, and names with
# a register's cell suffix do not match in sign-off's parasitics.
set net_count 0
proc patch_net {name} {
    global net_map block eco net_count
    if {![dict exists $net_map $name]} {
        set db_name $eco(prefix)_net_[incr net_count]
        dict set net_map $name [odb::dbNet_create $block $db_name]
    }
    return [dict get $net_map $name]
}

set added {}

# A base net that decides all that differs behind it loses its driver and
# is driven by the patch, straight or through an inverter; where the patch
# has that function on a net already, the loads move there.
set cut {}
set inverters 0
foreach drive $patch(drives) {
    lassign $drive name revb_net invert
    set net [$block findNet [escape_net $name]]
    if {$net eq "NULL"} {
        error "eco: no net $name in the base"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend cut [[$iterm getInst] getName]
            $iterm disconnect
        }
    }
    if {$invert} {
        set inverter [odb::dbInst_create $block [$db findMaster $eco(inverter)] ${eco(prefix)}_inverter_$inverters]
        incr inverters
        [$inverter findITerm A] connect [patch_net $revb_net]
        [$inverter findITerm Y] connect $net
        lappend added $inverter
    } elseif {[dict exists $net_map $revb_net]} {
        set target [dict get $net_map $revb_net]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $target
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect $target
        }
        odb::dbNet_destroy $net
    } else {
        dict set net_map $revb_net $net
    }
}

# new cells, named after their revision-B names
foreach record $patch(cells) {
    lassign $record name master_name pins
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $eco(prefix)$name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect [patch_net $net]
    }
    lappend added $inst
}

# New registers take the scan twin of their master, as in the base.
proc scan_twin {master_name} {
    global scan eco
    regexp {^(sky130_fd_sc_hd__)([a-z]+)_(\d+)$} $master_name -> prefix kind size
    set twins [dict merge $scan(twins) $eco(twins)]
    set twin [[ord::get_db] findMaster $prefix[dict get $twins $kind]_$size]
    if {$twin eq "NULL"} {
        set twin [[ord::get_db] findMaster $prefix[dict get $twins $kind]_1]
    }
    return $twin
}
set new_registers {}
foreach record $patch(registers) {
    lassign $record name master_name pins root
    # Brackets are escaped as in the base's register names, or sign-off's
    # parasitics miss the new registers' pins.
    set inst [odb::dbInst_create $block [scan_twin $master_name] [escape_net $name]]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect [patch_net $net]
    }
    lappend added $inst
    lappend new_registers [list $inst $root]
}

# changed pins of base registers
set old_nets {}
foreach sink $patch(sinks) {
    lassign $sink name pin net
    set iterm [[find_inst $name] findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $net]
}
dump_step 13_eco patch

# Dead logic: gates and repair buffers whose outputs reach nothing any
# more, and the antenna diodes on their nets. The sweep starts only from
# the replaced cones, at the drivers that the patch cut off and those of
# the rewired register pins. Spare cells drive nothing and look dead, so a
# cell named spare_* or held dont_touch is never removed.
proc live_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
proc is_dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master getType] ne "CORE"} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        if {[$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]]} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}
proc is_kept {inst} {
    expr {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]}
}
proc driver_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend names [[$iterm getInst] getName]
        }
    }
    return $names
}
set is_new [dict create]
foreach inst $added {
    dict set is_new $inst 1
}

# sweep start
set candidates $cut
foreach net $old_nets {
    lappend candidates {*}[driver_names $net]
}
set starts {}
foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: sweep start $name is not in the layout"
    }
    if {![dict exists $is_new $inst]} {
        lappend starts $name
    }
}

set protected 0
foreach inst [$block getInsts] {
    if {[is_kept $inst]} {
        incr protected
    }
}
set kept [dict create]
set removed {}
set pending $starts
while {[llength $pending]} {
    set pending [lassign $pending name]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $is_new $inst] || ![is_dead $inst]} continue
    if {[is_kept $inst]} {
        dict set kept $name 1
        continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $net
        } else {
            lappend inputs $net
        }
    }
    lappend removed "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach net $inputs {
        lappend pending {*}[driver_names $net]
    }
    foreach net $outputs {
        foreach iterm [$net getITerms] {
            set diode [$iterm getInst]
            if {[is_kept $diode]} {
                dict set kept [$diode getName] 1
                continue
            }
            lappend removed "[$diode getName] [[$diode getMaster] getName]"
            odb::dbInst_destroy $diode
        }
        if {![llength [$net getBTerms]] && ![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
}
puts "eco: sweep from [llength $starts] cells of the replaced cones; $protected spare or dont_touch cells in the layout,\
    [dict size $kept] of them reached and kept"
puts "eco: [llength $added] cells added, [llength $removed] removed"
set channel [open $build/eco_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
dump_step 13_eco sweep

# New registers sit beside the base register that they work with, by the
# rules of eco(partners); one without a partner moves with the gates.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# A register's name without escapes and without the cell type that
# synthesis appends.
proc bare_name {name} {
    regsub {\$.*$} [string map {\\ {}} $name] ""
}
set base_registers [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $is_new $inst] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        dict set base_registers [bare_name [$inst getName]] $inst
    }
}
proc partner_of {name} {
    global eco base_registers
    set name [bare_name $name]
    foreach {pattern replacement} $eco(partners) {
        if {![regexp $pattern $name]} continue
        set partner [regsub $pattern $name $replacement]
        while {![dict exists $base_registers $partner]} {
            if {![regexp {^(.*)\[(\d+)\]$} $partner -> stem bit] || $bit == 0} {
                return ""
            }
            set partner "$stem\[[expr {$bit - 1}]\]"
        }
        return [dict get $base_registers $partner]
    }
    return ""
}
set places [dict create]
set fixed [dict create]
set partners [dict create]
foreach record $new_registers {
    set inst [lindex $record 0]
    set partner [partner_of [$inst getName]]
    if {$partner ne ""} {
        dict set places $inst [center $partner]
        dict set fixed $inst 1
        dict set partners $inst $partner
    }
}
puts "eco: [dict size $partners] of [llength $new_registers] new registers placed beside a partner"

# Gates go to the mean of the pins they connect to, repeated so that
# chains of new cells settle between their ends.
for {set round 0} {$round < $eco(place_rounds)} {incr round} {
    foreach inst $added {
        if {[dict exists $fixed $inst]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst} continue
                if {[dict exists $is_new $owner]} {
                    if {![dict exists $places $owner]} continue
                    lassign [dict get $places $owner] x y
                } else {
                    lassign [center $owner] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# Each new cell starts there; the placer below then moves the gates.
foreach inst [concat [dict keys $fixed] $added] {
    if {![dict exists $places $inst]} {
        error "eco: [$inst getName] connects to nothing placed"
    }
    lassign [dict get $places $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
dump_step 13_eco seed_places

# clock root of a clock pin: the port, or the clock gate by name
set roots [dict create]
proc clock_root {net} {
    global roots cts
    if {[dict exists $roots $net]} {
        return [dict get $roots $net]
    }
    set root ""
    set current $net
    for {set depth 0} {$depth < 32 && $root eq ""} {incr depth} {
        foreach bterm [$current getBTerms] {
            set root [list port [$bterm getName]]
        }
        if {$root ne ""} break
        set next ""
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[string match $cts(gate_pattern) [[$driver getMaster] getName]]} {
                set root [list gate [$driver getName]]
            } else {
                set next [net_of $driver A]
            }
        }
        if {$next eq ""} break
        set current $next
    }
    dict set roots $net $root
    return $root
}

# Clock leaves of the base: the nets that clock base registers, each with
# its sink places and clock root.
set leaves [dict create]
foreach inst [dict values $base_registers] {
    set net [net_of $inst CLK]
    if {[dict exists $leaves $net]} continue
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend sinks [center [$iterm getInst]]
        }
    }
    if {$driver eq ""} continue
    dict set leaves $net [list $sinks [llength $sinks] [clock_root $net]]
}

proc distance {a b} {
    lassign [center $a] a_x a_y
    lassign [center $b] b_x b_y
    expr {double(abs($a_x - $b_x) + abs($a_y - $b_y)) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Each new register joins a leaf of its own domain. It tries the leaves
# with a sink within eco(leaf_reach), and at least the eco(leaf_tries)
# nearest, nearest first, and stays on the first whose clock slew by
# placement estimate stays within eco(leaf_slew_target); where none does,
# on the one with the least, unless that is over eco(leaf_slew_limit),
# in which case it takes the nearest leaf further out that stays within
# the limit. A
# leaf takes at most eco(leaf_new) new registers and stays within
# eco(leaf_sinks). In r26 to r28 the leaves that sign-off found over the
# 150 ps clock slew limit at the typical corner came out at 0.22 to 0.33 ns
# here.
set leaf_added [dict create]
proc leaf_choices {inst root} {
    global leaves leaf_added places eco
    lassign [dict get $places $inst] x y
    set choices {}
    dict for {net leaf} $leaves {
        lassign $leaf points sinks leaf_root
        if {$leaf_root ne $root || $sinks >= $eco(leaf_sinks)} continue
        if {[dict exists $leaf_added $net] && [dict get $leaf_added $net] >= $eco(leaf_new)} continue
        set nearest 1e18
        foreach point $points {
            lassign $point sink_x sink_y
            set nearest [expr {min($nearest, abs($sink_x - $x) + abs($sink_y - $y))}]
        }
        lappend choices [list $net $nearest]
    }
    return [lsort -real -index 1 $choices]
}
proc join_leaf {inst net} {
    global leaves leaf_added places
    lassign [dict get $places $inst] x y
    [$inst findITerm CLK] connect $net
    dict incr leaf_added $net
    lassign [dict get $leaves $net] points sinks leaf_root
    dict set leaves $net [list [linsert $points end [list $x $y]] [expr {$sinks + 1}] $leaf_root]
}
proc leaf_slew {net} {
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}
set reach [expr {$eco(leaf_reach) * [$block getDbUnitsPerMicron]}]
set tried 0
set over_target 0
set over_limit 0
set farther 0
foreach record $new_registers {
    lassign $record inst root
    set choices [leaf_choices $inst $root]
    if {[llength $choices] == 0} {
        error "eco: no clock leaf of $root with room for [$inst getName]"
    }
    set near {}
    foreach choice $choices {
        if {[lindex $choice 1] <= $reach || [llength $near] < $eco(leaf_tries)} {
            lappend near [lindex $choice 0]
        }
    }
    set chosen ""
    set least 1e18
    foreach net $near {
        [$inst findITerm CLK] connect $net
        estimate_parasitics -placement
        set slew [leaf_slew $net]
        [$inst findITerm CLK] disconnect
        incr tried
        if {$slew <= $eco(leaf_slew_target)} {
            set chosen $net
            break
        }
        if {$slew < $least} {
            set least $slew
            set least_net $net
        }
    }
    if {$chosen eq "" && $least > $eco(leaf_slew_limit)} {
        foreach choice [lrange $choices [llength $near] end] {
            set net [lindex $choice 0]
            [$inst findITerm CLK] connect $net
            estimate_parasitics -placement
            set slew [leaf_slew $net]
            [$inst findITerm CLK] disconnect
            incr tried
            if {$slew <= $eco(leaf_slew_limit)} {
                set chosen $net
                incr farther
                break
            }
        }
    }
    if {$chosen eq ""} {
        set chosen $least_net
        incr over_target
        if {$least > $eco(leaf_slew_limit)} {
            incr over_limit
        }
    }
    join_leaf $inst $chosen
}
puts "eco: $tried leaf trials, $over_target new registers on a leaf over the slew target, $over_limit over the limit, $farther on a leaf beyond the nearest"
puts "eco: new registers on [dict size $leaf_added] clock leaves"
dump_step 13_eco clock_leaves

# Each new register joins the scan chain of the nearest base register of
# its domain, just ahead of it, in a chain with room.
set chain_of [dict create]
set lengths {}
set chain 0
foreach flops $base_chains {
    foreach flop $flops {
        dict set chain_of $flop $chain
    }
    lappend lengths [llength $flops]
    incr chain
}
foreach record $new_registers {
    lassign $record inst root
    lassign [dict get $places $inst] x y
    set nearest ""
    set best 1e18
    dict for {other chain} $chain_of {
        lassign [center $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best && [lindex $lengths $chain] < $scan(max_length)
            && [clock_root [net_of $other CLK]] eq $root} {
            set nearest $other
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "eco: no scan chain of $root with room for [$inst getName]"
    }
    [$inst findITerm SCE] connect [net_of $nearest SCE]
    set scan_in [$nearest findITerm SCD]
    [$inst findITerm SCD] connect [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect [net_of $inst Q]
    set chain [dict get $chain_of $nearest]
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    puts "eco: [$inst getName] on [[[$inst findITerm CLK] getNet] getName], scan ahead of [$nearest getName]"
}
dump_step 13_eco scan

# Only the new cells move: the rest of the base is locked meanwhile. The
# new gates are placed by timing among the locked cells, in the room that
# the base kept around the tracker, and the new registers stay beside
# their partners.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst [dict keys $fixed] {
    $inst setPlacementStatus LOCKED
}
estimate_parasitics -placement
global_placement -incremental -density $eco(place_density) -random_seed $eco(seed)
foreach inst [dict keys $fixed] {
    $inst setPlacementStatus PLACED
}
set ties {}
foreach inst $added {
    if {[string match *conb* [[$inst getMaster] getName]]} {
        lappend ties [$inst getName]
    }
}
if {[llength $ties]} {
    set_placement_padding -instances [get_cells $ties] -left $detail(tie_padding) -right $detail(tie_padding)
}
detailed_placement
dump_step 13_eco placement

# distance from each new cell to the pins it drives, in um
proc spread {label values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} {
        puts "eco: $label, none"
        return
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    puts [format "eco: %s, %d: mean %.1f um, 90%% %.1f um, max %.1f um" $label $count \
        [expr {$sum / $count}] [lindex $values [expr {int(0.9 * ($count - 1))}]] [lindex $values end]]
}
set load_distances {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] ne $inst} {
                lappend load_distances [distance $inst [$other getInst]]
            }
        }
    }
}
spread "new cells to their loads" $load_distances
set partner_distances {}
dict for {inst partner} $partners {
    lappend partner_distances [distance $inst $partner]
}
spread "new registers to their partners" $partner_distances

# The leaves were chosen at the partners' sites, and the placed registers
# lie up to 60 um from those. A small leaf then came out at 0.26 ns by
# this estimate and 163 ps at the typical corner in sign-off (r52). A leaf
# over eco(leaf_slew_limit) now hands its new registers, farthest first,
# to the nearest leaf that stays within the limit with them.
proc leave_leaf {inst net} {
    global leaves leaf_added
    [$inst findITerm CLK] disconnect
    dict incr leaf_added $net -1
    lassign [dict get $leaves $net] points sinks leaf_root
    dict set leaves $net [list $points [expr {$sinks - 1}] $leaf_root]
}
foreach record $new_registers {
    set inst [lindex $record 0]
    dict set places $inst [center $inst]
}
set handed 0
set stuck 0
foreach net [dict keys $leaf_added] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_driver [$iterm getInst]
        }
    }
    while {[dict get $leaf_added $net] > 0} {
        estimate_parasitics -placement
        if {[leaf_slew $net] <= $eco(leaf_slew_limit)} break
        set farthest {}
        set far -1
        foreach record $new_registers {
            set inst [lindex $record 0]
            if {[[$inst findITerm CLK] getNet] ne $net} continue
            if {[distance $inst $leaf_driver] > $far} {
                set far [distance $inst $leaf_driver]
                set farthest $record
            }
        }
        lassign $farthest inst root
        leave_leaf $inst $net
        set chosen ""
        foreach choice [leaf_choices $inst $root] {
            set other [lindex $choice 0]
            if {$other eq $net} continue
            [$inst findITerm CLK] connect $other
            estimate_parasitics -placement
            set slew [leaf_slew $other]
            [$inst findITerm CLK] disconnect
            if {$slew <= $eco(leaf_slew_limit)} {
                set chosen $other
                break
            }
        }
        if {$chosen eq ""} {
            join_leaf $inst $net
            incr stuck
            break
        }
        join_leaf $inst $chosen
        incr handed
        puts "eco: [$inst getName] handed from [$net getName] to [$chosen getName]"
    }
}
puts "eco: $handed new registers handed to another leaf after placement, $stuck leaves left over the limit"
dump_step 13_eco leaf_check

# Slew at the clock pins of each leaf that took new registers, and the
# change of arrival at its base registers.
estimate_parasitics -placement
set clock_after [clock_pins]
set worst_slew 0.0
set worst_shift 0.0
set most_sinks 0
dict for {net count} $leaf_added {
    if {$count == 0} continue
    set slew 0.0
    set shift 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr sinks
        set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [dict get $clock_after $name] pin_slew arrival
        set slew [expr {max($slew, $pin_slew)}]
        if {[dict exists $clock_before $name]} {
            set shift [expr {max($shift, $arrival - [lindex [dict get $clock_before $name] 1])}]
        }
    }
    puts [format "eco: leaf %s, %d sinks (%d new), clock slew %.3f ns, base arrival %+.3f ns" \
        [$net getName] $sinks $count $slew $shift]
    set worst_slew [expr {max($worst_slew, $slew)}]
    set worst_shift [expr {max($worst_shift, $shift)}]
    set most_sinks [expr {max($most_sinks, $sinks)}]
}
puts [format "eco: %d leaves took new registers, at most %d sinks, clock slew at most %.3f ns, base arrival later by at most %.3f ns" \
    [llength [lsearch -all -not -exact [dict values $leaf_added] 0]] $most_sinks $worst_slew $worst_shift]
if {$worst_slew > $eco(leaf_slew)} {
    error "eco: clock slew $worst_slew ns on a leaf, over eco(leaf_slew) $eco(leaf_slew) ns"
}

# Synthesis leaves fan-out and slew to the layout, so the patch's nets
# are repaired here, and only they: every other cell and net of the base
# is held untouched meanwhile.
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched $net 1
        }
    }
}
# Cells and nets that the base holds dont_touch (spare cells) are left out
# of the list, so that releasing it keeps their flag.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst] || [[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} continue
    set drives_touched 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $touched [$iterm getNet]]} {
            set drives_touched 1
        }
    }
    if {!$drives_touched} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched $net] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set before_repair [llength [$block getInsts]]
estimate_parasitics -placement
set detail(slew_margin) $eco(slew_margin)
set detail(max_fanout) $eco(max_fanout)
repair_nets
dump_step 13_eco repair_nets

# Setup repair may resize only new cells, so the drivers of the patch's
# nets in the base are held too from here.
foreach inst [$block getInsts] {
    if {![dict exists $is_new $inst] && [[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
# Setup repair sizes new cells, swaps their pins and buffers their nets;
# it rebuilds no logic, so the patch stays the proved one.
repair_timing -setup -setup_margin $eco(setup_margin) -sequence {size swap buffer} -skip_last_gasp
repair_timing -hold -hold_margin $cts(hold_margin)
dump_step 13_eco repair_timing
foreach object $held {
    $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new $inst]} {
        lappend added $inst
        dict set is_new $inst 1
    }
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $before_repair}] cells"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
dump_step 13_eco legalized
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Wires of every net whose pins changed or moved are taken up.
set after [net_pins]
set changed 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}

puts "eco: $changed nets changed"
global_route -end_incremental -guide_file $build/13_eco.guide -congestion_report_file $build/13_congestion.rpt
dump_step 13_eco global_route

# The router gives up a call early where much is left; a further call
# goes on from its wires.
lassign [split $common(signal_layers) -] bottom top
for {set pass 1} {$pass <= $eco(route_passes)} {incr pass} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build/13_eco.drc
    set channel [open $build/13_eco.drc r]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
    puts "eco: route pass $pass, $violations violations"
    if {$violations == 0} break
}
check_antennas -report_file $build/13_antenna.rpt
dump_step 13_eco detailed_route

filler_placement $finish(fillers)
global_connect
check_placement -verbose
dump_step 13_eco fillers

set report [open $build/eco_scan.rpt w]
set chain 0
foreach flops [trace_chains] {
    set root [clock_root [net_of [lindex $flops 0] CLK]]
    while {[lindex $root 0] eq "gate"} {
        set root [clock_root [net_of [find_inst [lindex $root 1]] CLK]]
    }
    puts $report [format "scan chain %2d: %4d flops, %s, from %s to %s" $chain [llength $flops] \
        [lindex $root 1] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
}
close $report

save_stage 13_eco
set channel [open $build/eco_added.txt w]
foreach inst $added {
    puts $channel [$inst getName]
}
close $channel
write_def $build/ddmc.def
write_verilog $build/ddmc.v

extract_parasitics -for_timing
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner {slow fast} {
    puts "eco: corner $corner"
    report_checks -path_delay min_max -scenes $corner -format summary -digits 3
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells $eco(prefix)*]] -digits 3
report_checks -path_delay max -from [get_cells u_peak_tracker.row_threshold*] -to [get_cells u_peak_tracker.row_sum*] -digits 3
unset_case_analysis [get_ports $scan(enable)]
report_check_types -max_slew -max_capacitance -max_fanout -violators
