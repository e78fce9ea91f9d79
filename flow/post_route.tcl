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
