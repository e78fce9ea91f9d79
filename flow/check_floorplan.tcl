# Floorplan and scan targets on a placed layout: openroad -exit with DEF, NETLIST and optionally CASE

source [file dirname [info script]]/settings.tcl
read_lef $common(platform)/lef/sky130_fd_sc_hd.tlef
read_lef $common(platform)/lef/sky130_fd_sc_hd_merged.lef
foreach master $common(sram_masters) {
    read_lef $::env(FLOW_BUILD)/views/$master.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set db [ord::get_db]

# A test case edits the layout here to show that the checks catch it.
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}

set failures 0
proc result {name ok text} {
    global failures
    puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} {
        incr failures
    }
}
proc um {dbu} {
    expr {$dbu / 1000.0}
}
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
result outline [expr {$aspect <= $floorplan(max_aspect) && $die_width * $die_height <= $floorplan(max_die_um2)}] \
    [format "die %.1f x %.1f um, %.3f mm2, aspect %.3f" $die_width $die_height [expr {$die_width * $die_height / 1e6}] $aspect]

# starting utilization, from the synthesized netlist
set channel [open $::env(NETLIST) r]
set text [read $channel]
close $channel
set synthesized 0.0
set macro_area 0.0
foreach {line master_name} [regexp -all -inline -line {^\s*(sky130_\w+)\s+\S+\s*\(} $text] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        result utilization 0 "netlist cell $master_name has no LEF"
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set synthesized [expr {$synthesized + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {($synthesized + $macro_area) / $core_area}]
result utilization [expr {[format %.1f [expr {100 * $start}]] <= [format %.1f [expr {100 * $floorplan(max_utilization)}]]}] \
    [format "starting %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), at most %.1f%%" \
        [expr {100 * $start}] $synthesized $macro_area $core_area [expr {100 * $floorplan(max_utilization)}]]
result fixed_outline [expr {abs($die_width - $floorplan(die_width)) < 0.001 && abs($die_height - $floorplan(die_height)) < 0.001}] \
    [format "die %.2f x %.2f um against the fixed %.2f x %.2f um" $die_width $die_height $floorplan(die_width) $floorplan(die_height)]

# macro orientation and places
set expected {}
foreach name $floorplan(north_row) { lappend expected $name R0 }
foreach name $floorplan(south_row) { lappend expected $name MX }
foreach name $floorplan(map_column) { lappend expected $name R0 }
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result macros [expr {[llength $macros] == 10}] "[llength $macros] SRAMs"
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set wrapper [lindex [split $name ./] 0]
    set want [expr {[dict exists $expected $wrapper] ? [dict get $expected $wrapper] : "R0 or MX"}]
    set bbox [$inst getBBox]
    set inside [expr {[$bbox xMin] >= [$core xMin] && [$bbox xMax] <= [$core xMax] && [$bbox yMin] >= [$core yMin] && [$bbox yMax] <= [$core yMax]}]
    set top [um [$bbox yMax]]
    set offset [expr {fmod($top - $floorplan(track_offset) + 1e-6, $floorplan(track_grid))}]
    result orientation [expr {$orient eq $want && $inside && $offset < 0.001}] \
        [format "%s %s (wanted %s), top edge at %.2f um, %s" $name $orient $want $top [expr {$inside ? "inside the core" : "outside the core"}]]
}

# keep-outs: no cell in a macro's halo, a soft blockage in every channel
set halo [expr {round($floorplan(halo) * 1000) - 10}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set zone [odb::Rect]
        $zone init [expr {[$keep xMin] - $halo}] [expr {[$keep yMin] - $halo}] [expr {[$keep xMax] + $halo}] [expr {[$keep yMax] + $halo}]
        if {[overlaps $box $zone]} {
            incr intruders
            break
        }
    }
}
result keepout [expr {$intruders == 0}] "$intruders cells within $floorplan(halo) um of an SRAM"
set open_channels 0
set channels 0
foreach row [list $floorplan(north_row) $floorplan(south_row)] {
    set boxes [lsort -integer -index 0 [lmap wrapper $row {
        set inst [lindex [lmap m $macros { expr {[string match $wrapper.* [$m getName]] ? $m : [continue]} }] 0]
        list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }]]
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        incr channels
        set middle_x [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
        set middle_y [expr {([lindex $west 2] + [lindex $west 3]) / 2}]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= $middle_x && [$box xMax] >= $middle_x && [$box yMin] <= $middle_y && [$box yMax] >= $middle_y} {
                set covered 1
            }
        }
        if {!$covered} {
            incr open_channels
        }
    }
}
result channels [expr {$open_channels == 0}] "$channels channels between sample SRAMs, $open_channels without a soft blockage"

# pin sides
set sides {clk bottom ahb_* bottom irq bottom smp_* left nav_epoch left map_* right scan_* top}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    set box [$bterm getBBox]
    set side [expr {[$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" :
                    [$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : "inside"}]
    if {$side ne $want} {
        lappend misplaced "$name on $side, wanted $want"
    }
}
result pins [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] "; "] : "every port on its edge"}]

# routing layers
proc layer_number {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}
lassign [split $common(signal_layers) -] low high
set top_signal [layer_number $high]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                incr high_pins
            }
        }
    }
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
            incr high_wires
        }
    }
}
result layers [expr {$high eq "met4" && $common(clock_layers) ne "" && $high_pins == 0 && $high_wires == 0}] \
    "signals on $common(signal_layers), clocks on $common(clock_layers); $high_pins pins and $high_wires wires above $high"

# SRAM supply vias
set bars 0
set bare 0
foreach net_name [list $common(power_net) $common(ground_net)] pin_name {vccd1 vssd1} {
    set vias {}
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} continue
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq "met4"} {
                    set box [odb::Rect]
                    $box init [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
                    lappend vias $box
                }
            }
        }
    }
    foreach inst $macros {
        foreach shape [[$inst findITerm $pin_name] getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] ne "met4"} continue
            incr bars
            if {![llength [lmap via $vias { expr {[overlaps $via $rect] ? 1 : [continue]} }]]} {
                incr bare
            }
        }
    }
}
result supplies [expr {$bars == 40 && $bare == 0}] "$bars SRAM supply bars on met4, $bare without a via to met5"

# a buffer, inverter or delay cell: one input, one output, no clock
proc repeater {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    expr {$inputs == 1 && $outputs == 1 && [[$inst getMaster] findMTerm CLK] eq "NULL"}
}

# registers whose D a net reaches, through repeaters
proc data_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[repeater $inst]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $found
}

# read registers at the map SRAMs
# Read data arrives after the falling edge, so each dout1 bit goes straight
# into a register beside the macro: across the face from its pin, within
# the reach, and not past the SRAM's ends.
set farthest 0.0
set farthest_path 0.0
set strays 0
set unread 0
foreach inst $macros {
    if {![string match *map* [$inst getName]]} continue
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set found 0
        foreach load [data_loads [$iterm getNet]] {
            set box [$load getBBox]
            set across [um [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
            set along [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)}]]
            set farthest [expr {max($farthest, $across)}]
            set farthest_path [expr {max($farthest_path, $across + $along)}]
            if {[$box xMin] < [$macro_box xMin] || [$box xMax] > [$macro_box xMax]} {
                incr strays
            }
            set found 1
        }
        if {!$found} {
            incr unread
        }
    }
}
result read_regs [expr {$unread == 0 && $strays == 0 && $farthest <= $check(read_register_reach)}] \
    [format "map SRAM read registers at most %.0f um across from their dout1 pins (limit %.0f) and %.0f um away along wires, %d past the SRAM ends, %d pins without one" \
        $farthest $check(read_register_reach) $farthest_path $strays $unread]

# scan chains
proc clock_source {iterm} {
    global clock_of_net
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set key [$net getName]
    if {![info exists clock_of_net($key)]} {
        set clock_of_net($key) [trace_clock $net]
    }
    return $clock_of_net($key)
}
proc trace_clock {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
# Repair may put buffers into a chain: the trace passes through any cell
# of one input and one output that is not a register.
proc chain_loads {net} {
    set scan_pins {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend scan_pins $inst
                continue
            }
            set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
            set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
            if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[$inst getMaster] findMTerm CLK] eq "NULL"
                    && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend nets [[lindex $outputs 0] getNet]
            }
        }
    }
    list $scan_pins $ports
}
set chained 0
set clk_lengths {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set input [$block findBTerm $scan(input)\[$chain\]]
    set output [$block findBTerm $scan(output)\[$chain\]]
    if {$input eq "NULL" || $output eq "NULL"} {
        result chain 0 "chain $chain has no ports"
        continue
    }
    set net [$input getNet]
    set clocks {}
    set length 0
    set last ""
    set problem ""
    while {1} {
        lassign [chain_loads $net] next ports
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            set problem "forks after [expr {$last eq "" ? "its input" : [$last getName]}]"
            break
        }
        set last [lindex $next 0]
        incr length
        dict set clocks [clock_source [$last findITerm CLK]] 1
        set net [[$last findITerm Q] getNet]
        if {$net eq "NULL" || $length > $scan_flops} {
            set problem "breaks at [$last getName]"
            break
        }
    }
    if {$problem eq "" && [lsearch -exact $ports [$output getName]] < 0} {
        set problem "does not end at [$output getName]"
    }
    if {$problem eq "" && [regexp $scan(excluded) [$last getName]]} {
        set problem "ends on the unscanned flop [$last getName]"
    }
    set wanted [expr {$chain == 0 ? "smp_clk" : "clk"}]
    if {$problem eq "" && [dict keys $clocks] ne [list $wanted]} {
        set problem "is clocked by [join [dict keys $clocks] {, }], wanted $wanted"
    }
    incr chained $length
    if {$chain > 0} {
        lappend clk_lengths $length
    }
    result chain [expr {$problem eq "" && $length > 0}] "chain $chain: $length flops on [join [dict keys $clocks] {, }] [expr {$problem eq "" ? "" : $problem}]"
}
set longest [tcl::mathfunc::max 0 {*}$clk_lengths]
set shortest [tcl::mathfunc::min $longest {*}$clk_lengths]
result balance [expr {$longest - $shortest <= 1 && $longest <= $scan(max_length)}] \
    "clk chains of $shortest to $longest flops, limit $scan(max_length)"
result coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in chains"

# spare clusters
if {![info exists ::env(SPARES)]} {
    set ::env(SPARES) $::env(FLOW_BUILD)/spares.txt
}
source [file dirname [info script]]/check_spares.tcl

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
