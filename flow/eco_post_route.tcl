# Revision-B ECO: repair on sign-off's parasitics of the last ECO layout

source [file dirname [info script]]/common.tcl
set_thread_count $eco(threads)
set stage $::env(ECO_STAGE)
open_stage $::env(ECO_FROM) 1
set block [ord::get_db_block]

# The patch's nets were routed around the base's wires, so they come out
# slower than the placement estimates that the first round repaired on.
set spef_dir $::env(SIGNOFF_PARASITICS)
read_spef -corner slow $spef_dir/$post(slow_spef)
read_spef -corner fast $spef_dir/$post(fast_spef)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# cells that the ECO added
set is_new [dict create]
set channel [open $::env(ECO_ADDED) r]
foreach name [split [string trim [read $channel]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco post route: no cell $name"
    }
    dict set is_new $inst 1
}
close $channel
puts "eco post route: [dict size $is_new] cells of the ECO"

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

set_routing_layers -signal $common(signal_layers) -clock $common(clock_layers)
foreach {layer share} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
dump_step $stage read

# Only the ECO's cells and nets change: every base cell and every net
# without an ECO cell on it is held.
set touched [dict create]
dict for {inst flag} $is_new {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched $net 1
        }
    }
}
set held {}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst] || [[$inst getMaster] getType] ne "CORE"} continue
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched $net] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

# Setup by sizing and pin swaps first, which add no cells, then by
# buffers where a miss remains, then slew and load, then hold.
set names_before [dict create]
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
}
repair_timing -setup -setup_margin $eco(post_margin) -sequence {size swap} -skip_last_gasp

# Sizing alone left one path 0.057 ns short in r55, through base gates
# with three new cells among them. The base nets of each path that still
# misses are freed for buffers, which go in a few cells at a time and aim
# at zero slack, since the added cells are the ECO's binding limit. Base
# cells keep their sizes and places.
set freed {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL" || ![$net isDoNotTouch] || [lsearch -exact $held $net] < 0 || [lsearch -exact $freed $net] >= 0} continue
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {!$clock} {
            $net setDoNotTouch 0
            lappend freed $net
        }
    }
}
puts "eco post route: [llength $freed] base nets freed on paths that miss setup"
repair_timing -setup -setup_margin 0 -sequence {size swap buffer} -few_cells -skip_last_gasp
foreach net $freed {
    $net setDoNotTouch 1
}
dump_step $stage repair_setup
set detail(slew_margin) $eco(slew_margin)
set detail(max_fanout) $eco(max_fanout)
repair_nets
dump_step $stage repair_nets
repair_timing -hold -hold_margin $cts(hold_margin)
dump_step $stage repair_hold
foreach object $held {
    $object setDoNotTouch 0
}
# The fillers go only now: with them removed first, the repair took back
# every sizing that it tried (r38's third round, r40).
remove_fillers
set added_here 0
set channel [open $build/${stage}_added.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
        incr added_here
        dict set is_new $inst 1
    }
}
foreach inst [dict keys $is_new] {
    puts $channel [$inst getName]
}
close $channel
puts "eco post route: repair added $added_here cells"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
dump_step $stage legalized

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
puts "eco post route: $changed nets changed"
global_route -end_incremental -guide_file $build/$stage.guide
dump_step $stage global_route

lassign [split $common(signal_layers) -] bottom top
for {set pass 1} {$pass <= $eco(route_passes)} {incr pass} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build/$stage.drc
    set channel [open $build/$stage.drc r]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
    puts "eco post route: route pass $pass, $violations violations"
    if {$violations == 0} break
}
check_antennas -report_file $build/${stage}_antenna.rpt
dump_step $stage detailed_route

filler_placement $finish(fillers)
global_connect
check_placement -verbose
dump_step $stage fillers

save_stage $stage
write_def $build/ddmc.def
write_verilog $build/ddmc.v

extract_parasitics -for_timing
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -digits 3
unset_case_analysis [get_ports $scan(enable)]
report_check_types -max_slew -max_capacitance -max_fanout -violators
