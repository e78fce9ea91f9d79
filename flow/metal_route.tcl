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
set held 0
set shapes 0
foreach net [$block getNets] {
    # names read from DEF keep the escapes of their brackets
    if {[$net isSpecial] || [dict exists $changed [string map {\\ {}} [$net getName]]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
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
