# Spare cells in a copy of the base, for make test-eco-spares

source flow/common.tcl
read_views
read_db $::env(ECO_BASE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# gates that the ECO removes, from its run without spares
set channel [open $::env(ECO_REMOVED) r]
set gates {}
foreach line [split [string trim [read $channel]] \n] {
    lassign $line name master
    if {![string match *diode* $master] && ![string match *buf* $master]} {
        lappend gates $name
    }
}
close $channel

# Each new cell takes the place of the nearest fill_8, so that the layout
# stays legal. The ECO removes the fillers before it places anything.
proc place_near {inst anchor} {
    global block
    lassign [$anchor getLocation] x y
    set best ""
    set distance 1e18
    foreach filler [$block getInsts] {
        if {[[$filler getMaster] getName] ne "sky130_fd_sc_hd__fill_8"} continue
        lassign [$filler getLocation] filler_x filler_y
        set here [expr {abs($filler_x - $x) + abs($filler_y - $y)}]
        if {$here < $distance} {
            set best $filler
            set distance $here
        }
    }
    lassign [$best getLocation] x y
    set orient [$best getOrient]
    odb::dbInst_destroy $best
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A buffer in front of the first input of a gate that the ECO removes, so
# that the sweep reaches it.
proc insert_before {name master_name gate_name} {
    global db block
    set gate [$block findInst $gate_name]
    foreach pin [$gate getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} break
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set net [$pin getNet]
    $pin disconnect
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm X] connect $output
    $pin connect $output
    place_near $inst $gate
    puts "spares: $name in front of $gate_name/[[$pin getMTerm] getName]"
    return $inst
}

# named spare, dont_touch cell and a spare cluster with open outputs
set named [insert_before spare_1_buf sky130_fd_sc_hd__buf_1 [lindex $gates 0]]
set held [insert_before held_buf sky130_fd_sc_hd__buf_1 [lindex $gates 1]]
$held setDoNotTouch 1

set anchor [$block findInst [lindex $gates 2]]
set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_0_tie]
set nand [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__nand2_1] spare_0_nand2]
set low [odb::dbNet_create $block spare_0_low]
[$tie findITerm LO] connect $low
[$nand findITerm A] connect $low
[$nand findITerm B] connect $low
place_near $tie $anchor
place_near $nand $anchor
$tie setDoNotTouch 1
$nand setDoNotTouch 1

write_db $::env(SPARES_DB)
