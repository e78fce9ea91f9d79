# Floorplan: the fixed outline, SRAM rows and column, pins

source [file dirname [info script]]/common.tcl
read_views
read_verilog $::env(NETLIST)
link_design ddmc
read_constraints

# areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# macro sizes
set sample_master [[ord::get_db] findMaster $floorplan(sample_master)]
set map_master [[ord::get_db] findMaster $floorplan(map_master)]
set sample_width [expr {[$sample_master getWidth] / 1000.0}]
set sample_height [expr {[$sample_master getHeight] / 1000.0}]
set map_width [expr {[$map_master getWidth] / 1000.0}]
set map_height [expr {[$map_master getHeight] / 1000.0}]

# The outline was fixed at the RTL freeze, from the synthesized area at
# 58% starting utilization; a later netlist must fit it, never move it.
set site_width 0.46
set row_height 2.72
set margin_x [expr {ceil($floorplan(core_margin) / $site_width) * $site_width}]
set margin_y [expr {ceil($floorplan(core_margin) / $row_height) * $row_height}]
set die_width $floorplan(die_width)
set die_height $floorplan(die_height)
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
set die_area [expr {$die_width * $die_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um (%.3f mm2, aspect %.3f), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_area / 1e6}] $aspect \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {$aspect > $floorplan(max_aspect)} {
    error "floorplan: aspect ratio $aspect over $floorplan(max_aspect)"
}
if {$die_area > $floorplan(max_die_um2)} {
    error "floorplan: die of $die_area um2 over $floorplan(max_die_um2)"
}
if {($cell_area + $macro_area) / ($core_width * $core_height) > $floorplan(max_utilization)} {
    error "floorplan: the netlist fills more than $floorplan(max_utilization) of the fixed core"
}

initialize_floorplan -site $common(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $common(platform)/make_tracks.tcl

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

# An SRAM's top edge sits 0.8 um above a multiple of 6.9 um, where the
# router reaches its met4 pins; other offsets left pins without access.
proc top_below {y} {
    global floorplan
    expr {floor(($y - $floorplan(track_offset)) / $floorplan(track_grid)) * $floorplan(track_grid) + $floorplan(track_offset)}
}
proc top_above {y} {
    global floorplan
    expr {ceil(($y - $floorplan(track_offset)) / $floorplan(track_grid)) * $floorplan(track_grid) + $floorplan(track_offset)}
}
proc on_sites {x} {
    global core_left site_width
    expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}
}
proc fix_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# sample buffers
# Buffer b uses SRAMs 2b and 2b+1, so each buffer takes one column, north
# and south: both arrays read every buffer, and fill writes come from the
# west. North at R0 and south at MX put port 0 toward the centre.
set north_bottom [expr {[top_below [expr {$core_top - $floorplan(edge_gap)}]] - $sample_height}]
set south_bottom [expr {[top_above [expr {$core_bottom + $floorplan(edge_gap) + $sample_height}]] - $sample_height}]
set x [expr {$core_left + $floorplan(west_channel)}]
set north_channels {}
foreach wrapper $floorplan(north_row) {
    set x [on_sites $x]
    fix_macro [macro_named $wrapper $floorplan(sample_master)] $x $north_bottom R0
    lappend north_channels [expr {$x + $sample_width}]
    set x [expr {$x + $sample_width + $floorplan(row_channel)}]
}

# The AHB pins enter through the wider channel east of the middle south
# SRAM, so the register file can sit near the centre of the south side.
set x [expr {$core_left + $floorplan(west_channel)}]
set south_channels {}
foreach wrapper $floorplan(south_row) channel [list $floorplan(row_channel) $floorplan(bus_channel) 0] {
    set x [on_sites $x]
    fix_macro [macro_named $wrapper $floorplan(sample_master)] $x $south_bottom MX
    lappend south_channels [list [expr {$x + $sample_width}] $channel]
    set x [expr {$x + $sample_width + $channel}]
}
set bus_left [lindex $south_channels 1 0]
set bus_right [expr {$bus_left + $floorplan(bus_channel)}]

# map column
# Read data (dout1) is on the north face and write data (din0) on the
# south face, so every map SRAM has a channel above and below; the coarse
# pair faces the coarse array in the north half.
set map_left [on_sites [expr {$core_right - $floorplan(east_strip) - $map_width}]]
set map_gap [expr {($core_height - 4 * $map_height) / 5}]
set map_bottoms {}
set index 0
foreach wrapper $floorplan(map_column) {
    set top [top_below [expr {$core_top - ($index + 1) * $map_gap - $index * $map_height}]]
    fix_macro [macro_named $wrapper $floorplan(map_master)] $map_left [expr {$top - $map_height}] R0
    lappend map_bottoms [expr {$top - $map_height}]
    incr index
}

# rows around the macros
cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo) -row_min_width 14

# channel keep-outs
# The placer would fill the channels between SRAMs, and their mouths
# then overflow in global routing; soft blockages keep them for wires
# and for the cells that legalization puts there.
proc channel {x0 y0 x1 y1 args} {
    global floorplan
    set halo $floorplan(halo)
    create_blockage -region [list [expr {$x0 + $halo}] [expr {$y0 + $halo}] [expr {$x1 - $halo}] [expr {$y1 - $halo}]] {*}$args
}
set north_top [expr {$north_bottom + $sample_height}]
set south_top [expr {$south_bottom + $sample_height}]
channel $core_left $north_bottom [expr {$core_left + $floorplan(west_channel)}] $north_top -soft
channel $core_left $south_bottom [expr {$core_left + $floorplan(west_channel)}] $south_top -soft
foreach x [lrange $north_channels 0 end-1] {
    channel $x $north_bottom [expr {$x + $floorplan(row_channel)}] $north_top -soft
}
foreach entry [lrange $south_channels 0 end-1] {
    lassign $entry x width
    channel $x $south_bottom [expr {$x + $width}] $south_top -soft
}
channel [lindex $north_channels end] $north_bottom $map_left $north_top -soft
channel [lindex $south_channels end 0] $south_bottom $map_left $south_top -soft

# read registers beside the SRAMs
# Read data arrives after the falling edge, so each output register is
# held in a band along the face that carries the SRAM's used read data,
# just beyond the keep-out.
proc read_registers {macro} {
    set registers {}
    set pins {}
    foreach iterm [$macro getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                lappend registers [$load getInst]
                lappend pins [$iterm getBBox]
            }
        }
    }
    list $registers $pins
}
set band [expr {round($floorplan(register_band) * 1000)}]
set halo_dbu [expr {round($floorplan(halo) * 1000)}]
foreach macro [concat {*}[lmap master $common(sram_masters) { macros_of $master }]] {
    lassign [read_registers $macro] registers pins
    if {![llength $registers]} {
        error "floorplan: no read register found at [$macro getName]"
    }
    set box [$macro getBBox]
    set low [tcl::mathfunc::min {*}[lmap pin $pins { $pin xMin }]]
    set high [tcl::mathfunc::max {*}[lmap pin $pins { $pin xMax }]]
    set north [expr {[[lindex $pins 0] yMin] > ([$box yMin] + [$box yMax]) / 2}]
    if {$north} {
        set y0 [expr {[$box yMax] + $halo_dbu}]
    } else {
        set y0 [expr {[$box yMin] - $halo_dbu - $band}]
    }
    set region [odb::dbRegion_create $block "[$macro getName]_read"]
    odb::dbBox_create $region [expr {max($low - $band, [$box xMin])}] $y0 [expr {min($high + $band, [$box xMax])}] [expr {$y0 + $band}]
    foreach register $registers {
        $region addInst $register
    }
    puts [format "floorplan: %d read registers of %s on its %s face" [llength $registers] [$macro getName] [expr {$north ? "north" : "south"}]]
}

# pins by edge
proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
set centre_bottom $south_top
set centre_top $north_bottom
set centre_third [expr {($centre_top - $centre_bottom) / 3}]
set_io_pin_constraint -pin_names [ports_like {clk ahb_* irq}] \
    -region bottom:[expr {$bus_left + $floorplan(halo)}]-[expr {$bus_right - $floorplan(halo)}]
set_io_pin_constraint -pin_names [ports_like {smp_* nav_epoch}] \
    -region left:[expr {$centre_bottom + $centre_third}]-[expr {$centre_top - $centre_third}]
set map_middle_top [lindex $map_bottoms 1]
set map_middle_bottom [expr {[lindex $map_bottoms 2] + $map_height}]
set_io_pin_constraint -pin_names [ports_like {map_*}] \
    -region right:[expr {$map_middle_bottom + $floorplan(halo)}]-[expr {$map_middle_top - $floorplan(halo)}]
set_io_pin_constraint -pin_names [ports_like {scan_*}] -region top:*
place_pins -hor_layers $floorplan(pin_layer_horizontal) -ver_layers $floorplan(pin_layer_vertical) \
    -min_distance 1 -min_distance_in_tracks

report_design_area
save_stage 1_floorplan
