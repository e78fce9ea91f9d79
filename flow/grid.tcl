# Power grid: rails, met4 and met5 straps, SRAM supply bars

source [file dirname [info script]]/common.tcl
open_stage 1_floorplan

# supplies
set power $common(power_net)
set ground $common(ground_net)
add_global_connection -net $power -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power -ground $ground

# core grid
# met4 straps run only between the SRAMs, which block met1 to met4; met5
# straps cross everything, the SRAMs included, and end at the die edge
# where the chip's rails meet the block.
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $grid(met4_width) -pitch $grid(met4_pitch) \
    -offset [expr {$grid(met4_pitch) / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $grid(met5_width) -pitch $grid(met5_pitch) \
    -offset [expr {$grid(met5_pitch) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
# Each SRAM has vertical met4 supply bars at its west and east sides; the
# met5 straps above cross both, so every bar gets vias. A rotated SRAM
# would turn the bars parallel to met5 and lose them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} \
    -halo $floorplan(halo) -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net $power
check_power_grid -net $ground

# vias on every SRAM supply bar
proc via4_boxes {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [$wire getTechVia]
            if {$via eq "NULL"} {
                set via [$wire getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "met4"} {
                lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    return $boxes
}
set block [ord::get_db_block]
set missing 0
foreach net_name [list $power $ground] pin_name {vccd1 vssd1} {
    set vias [via4_boxes [$block findNet $net_name]]
    foreach master $common(sram_masters) {
        foreach inst [macros_of $master] {
            foreach shape [[$inst findITerm $pin_name] getGeometries] {
                lassign $shape layer rect
                if {[$layer getName] ne "met4"} continue
                set count 0
                foreach via $vias {
                    lassign $via x0 y0 x1 y1
                    if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                        incr count
                    }
                }
                puts [format "sram supply: %s %s bar at x %.2f: %d vias" [$inst getName] $pin_name [expr {[$rect xMin] / 1000.0}] $count]
                if {$count == 0} {
                    incr missing
                }
            }
        }
    }
}
if {$missing} {
    error "grid: $missing SRAM supply bars without a via to met5"
}

# feed points
# The chip's met5 rails run east to west at four times the block's strap
# pitch and end on the block's straps at its west and east edges. Sign-off
# feeds each net at those ends and nowhere else, so the drop includes the
# share of current that must cross from unfed straps through met4.
set die [$block getDieArea]
set points [open $build/power_sources.toml w]
puts $points "# Feed points of the power grid, written by flow/grid.tcl; copy with make sources"
puts $points "\[power\]"
foreach net_name [list $power $ground] {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
            if {[$wire xMin] != [$die xMin] || [$wire xMax] != [$die xMax]} continue
            lappend straps [expr {([$wire yMin] + [$wire yMax]) / 2}]
        }
    }
    set straps [lsort -integer -unique $straps]
    set west [expr {([$die xMin] + $grid(feed_inset) * 1000) / 1000.0}]
    set east [expr {([$die xMax] - $grid(feed_inset) * 1000) / 1000.0}]
    set fed 0
    puts $points "sources.$net_name = \["
    for {set index 0} {$index < [llength $straps]} {incr index $grid(feed_every)} {
        set y [expr {[lindex $straps $index] / 1000.0}]
        puts $points [format {    ["met5", %.2f, %.3f], ["met5", %.2f, %.3f],} $west $y $east $y]
        incr fed
    }
    puts $points "\]"
    puts "grid: $net_name fed at both ends of $fed of its [llength $straps] met5 straps"
}
close $points

save_stage 2_grid
