# Routing of a metal-only change, every other wire held: ECO_STAGE, ECO_ROUTED

source [file dirname [info script]]/common.tcl
read_views
read_def $build/$::env(ECO_STAGE).def
set block [ord::get_db_block]

set channel [open $build/$::env(ECO_STAGE)_nets.txt r]
set changed [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set changed $name 1
}
close $channel

# Held nets become special, with their shapes as special wires, so that
# the router takes them as fixed and routes the changed nets alone. The
# router otherwise reroutes neighbours, and neither FIXED wires nor
# dont_touch stop it.
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set shapes 0
proc hold_wire {net {owner ""}} {
    global path_itr path path_shape shapes
    if {$owner eq ""} {
        set owner $net
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        return
    }
    set special [odb::dbSWire_create $owner ROUTED]
    odb::dbWirePathItr_begin $path_itr $wire
    while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

# A changed net that keeps its wiring (metal_edit.tcl) is held like the
# others, and a branch net of its tap pin and its new pins is routed in
# its place; the splice adds the branch's wiring to the net's own.
proc find_escaped {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "metal route: no [string tolower $kind] $name"
}
# Tap pins that an earlier round found walled in (eco/metal.mk). The
# router's messages escape brackets in names, which the taps do not.
set walled {}
if {[file exists $build/$::env(ECO_STAGE)_walled.txt]} {
    set channel [open $build/$::env(ECO_STAGE)_walled.txt r]
    foreach pin [split [string trim [read $channel]] "\n"] {
        lappend walled [string map {\\[ [ \\] ]} $pin]
    }
    close $channel
}
set branch_file $build/$::env(ECO_STAGE)_branches.txt
set branch_map [open $build/$::env(ECO_STAGE)_branch_nets.txt w]
set index 0
if {[file exists $branch_file]} {
    set channel [open $branch_file r]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {$line eq ""} continue
        lassign $line net_name tap_pins added required
        set net [find_escaped Net $net_name]
        set tap {}
        foreach candidate $tap_pins {
            if {[join $candidate /] ni $walled} {
                set tap $candidate
                break
            }
        }
        if {![llength $tap]} {
            if {$required} {
                error "metal route: every pin of $net_name is walled in"
            }
            # routed again whole, like any other changed net
            odb::dbWire_destroy [$net getWire]
            puts "metal route: every pin of $net_name is walled in; it is routed again whole"
            continue
        }
        set branch [odb::dbNet_create $block revc_branch_$index]
        $branch setSigType SIGNAL
        foreach pin [concat [list $tap] $added] {
            set iterm [[find_escaped Inst [lindex $pin 0]] findITerm [lindex $pin 1]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm getNet] ne $net} {
                error "metal route: [join $pin /] is not on $net_name"
            }
            $iterm disconnect
            $iterm connect $branch
        }
        # The net's own wiring is held as the branch's, so that the router
        # takes it as the branch's own metal and not as a foreign wire
        # that walls in the tap pin (DRT-0073 on every pin in r74).
        hold_wire $net $branch
        dict unset changed $net_name
        dict set changed revc_branch_$index 1
        puts $branch_map [list $net_name revc_branch_$index]
        puts "metal route: $net_name held, its new pins joined at [join $tap /] by revc_branch_$index"
        incr index
    }
    close $channel
}
close $branch_map

set held 0
foreach net [$block getNets] {
    # names read from DEF keep the escapes of their brackets
    if {[$net isSpecial] || [dict exists $changed [string map {\\ {}} [$net getName]]]} continue
    hold_wire $net
    incr held
}
puts "metal route: $held nets held with $shapes shapes, [dict size $changed] to route"

# Spots where an earlier round broke a rule next to a held wire are kept
# out of this one.
set spots 0
if {[file exists $build/$::env(ECO_STAGE)_avoid.txt]} {
    set channel [open $build/$::env(ECO_STAGE)_avoid.txt r]
    set dbu [$block getDbUnitsPerMicron]
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line layer x1 y1 x2 y2
        set pad $eco(avoid_pad)
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {round(($x1 - $pad) * $dbu)}] [expr {round(($y1 - $pad) * $dbu)}] \
            [expr {round(($x2 + $pad) * $dbu)}] [expr {round(($y2 + $pad) * $dbu)}]
        incr spots
    }
    close $channel
}
puts "metal route: $spots spots kept out"

# The change routes below met4 where it can, so met4 and via3 stay as
# they are, as met5 and via4 always do.
lassign [split $eco(metal_layers) -] bottom top
set_routing_layers -signal $eco(metal_layers)
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/$::env(ECO_STAGE)_route.drc -verbose 1
check_antennas -report_file $build/$::env(ECO_STAGE)_antenna.rpt

write_def $::env(ECO_ROUTED)
