# Post-route repair on sign-off's parasitics, with incremental routing

source [file dirname [info script]]/common.tcl
open_stage 11_finish 1
set block [ord::get_db_block]

# The router's own extraction reads some long nets faster than sign-off
# does, so the last slew and hold repair works on sign-off's SPEF of the
# routed layout before it.
set spef_dir $::env(SIGNOFF_PARASITICS)
read_spef -corner slow $spef_dir/$post(slow_spef)
read_spef -corner fast $spef_dir/$post(fast_spef)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
unset_case_analysis [get_ports $scan(enable)]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports $scan(enable)]

# Where the channels beside the map column are full, the global router sends
# a few nets round the east edge of the die. Their wires are taken up in the
# session below, and one pin of each is put back so that the session routes
# them anew; the router would otherwise build the new route on the old wire.
proc detoured_nets {ratio excess} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] placed x y
            if {$placed} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] < 2} continue
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set box [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
        if {[[$net getWire] getLength] > $ratio * $box + $excess} {
            lappend found [$net getName]
        }
    }
    return $found
}
set excess [expr {round($post(detour_excess_um) * [$block getDbUnitsPerMicron])}]
set detours [detoured_nets $post(detour_ratio) $excess]
puts "post route: [llength $detours] detoured nets routed anew: $detours"

# pins of every net before the repair
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set before [net_pins]

remove_fillers
set_routing_layers -signal $common(signal_layers) -clock $common(clock_layers)
global_route -start_incremental
foreach name $detours {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
            break
        }
    }
}

# slew and load first, then hold, then slew again on what hold added
repair_nets
repair_timing -hold -hold_margin $cts(hold_margin)
repair_nets
set_padding
detailed_placement
check_placement -verbose

# Wires of every net whose pins changed or moved are taken up, so the
# router lays them anew.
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
puts "post route: $changed nets changed"
global_route -end_incremental -guide_file $build/12_post_route.guide

lassign [split $common(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/12_post_route.drc
check_antennas -report_file $build/12_antenna.rpt
puts "post route: detoured nets after routing: [detoured_nets $post(detour_ratio) $excess]"

filler_placement $finish(fillers)
global_connect
check_placement -verbose

extract_parasitics -for_timing
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
unset_case_analysis [get_ports $scan(enable)]
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 12_post_route
write_def $build/ddmc.def
write_verilog $build/ddmc.v
