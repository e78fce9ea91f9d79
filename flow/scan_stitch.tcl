# Scan chains by location: chain 0 the smp_clk flops, the others clk

source [file dirname [info script]]/common.tcl
open_stage 5_spares

set block [ord::get_db_block]

# the port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            foreach input [[$candidate getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# flops by clock
set groups(smp_clk) {}
set groups(clk) {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} continue
    if {[string match *sdfrtn* [$master getName]] || [string match *sdfbbn* [$master getName]]} {
        error "scan stitch: [$inst getName] takes the falling edge, which no chain here allows for"
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![info exists groups($source)]} {
        error "scan stitch: [$inst getName] is clocked from '$source'"
    }
    lassign [$inst getLocation] x y
    lappend groups($source) [list $inst [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Order a chain in bands from north to south, snaking east and west in
# each, so that neighbours in the chain are neighbours on the die.
proc snake {flops band} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int(floor([lindex $flop 2] / $band))}] $flop
    }
    set order {}
    set east 1
    foreach key [lsort -integer -decreasing [dict keys $bands]] {
        set row [lsort -real -index 1 [dict get $bands $key]]
        if {!$east} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set east [expr {!$east}]
    }
    return $order
}

# clk flops in strips of equal count, west to east
set clk_chains [expr {$scan(chains) - 1}]
set flops [lsort -real -index 1 $groups(clk)]
set total [llength $flops]
set chains [list [snake $groups(smp_clk) $scan(band)]]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $total / $clk_chains}]
    set last [expr {($chain + 1) * $total / $clk_chains - 1}]
    lappend chains [snake [lrange $flops $first $last] $scan(band)]
}

# ports over each chain's first flop
proc move_port {name x} {
    global floorplan
    set die [[ord::get_db_block] getDieArea]
    place_pin -pin_name $name -layer $floorplan(pin_layer_vertical) \
        -location [list $x [expr {[$die yMax] / 1000.0}]] -force_to_die_boundary
}

# net driven by an output pin, made if missing
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Each scan output comes tied low from synthesis; its tie cell goes and
# the port takes the last flop of its chain.
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            $iterm disconnect
            if {[string match *conb* [[$inst getMaster] getName]] && [tied_loads $inst] == 0} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

proc tied_loads {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr count
        }
    }
    return $count
}

set index 0
foreach chain $chains {
    set input [$block findBTerm $scan(input)\[$index\]]
    set previous [$input getNet]
    set x [lindex $chain 0 1]
    move_port $scan(input)\[$index\] $x
    move_port $scan(output)\[$index\] [expr {$x + 2.0}]
    foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
    }
    drive_port $scan(output)\[$index\] $previous
    puts [format "scan chain %2d: %4d flops, %s, from %s to %s" $index [llength $chain] \
        [expr {$index == 0 ? "smp_clk" : "clk"}] [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
    incr index
}
set die [$block getDieArea]
move_port $scan(enable) [expr {([$die xMin] + [$die xMax]) / 2000.0}]

# place again with the chains
set_routing_layers -signal $common(signal_layers) -clock $common(clock_layers)
set_padding
global_placement -incremental -timing_driven -density $place(density) -random_seed $place(seed)

estimate_parasitics -placement
report_worst_slack -max -digits 3
save_stage 6_scan_stitch
