# Sizing for power once timing is closed: cells off the critical paths
# take smaller sizes, keeping the setup margin that the routed rounds use

source [file dirname [info script]]/common.tcl
open_stage 9_global_route 1

set_routing_layers -signal $common(signal_layers) -clock $common(clock_layers)
foreach {layer share} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/9_size_down_congestion.rpt
estimate_parasitics -global_routing
puts "size down: before"
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The clock tree and the scan and spare cells keep their sizes.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} continue
    if {[string match spare_* [$inst getName]] || [string match *clkbuf* $master] || [string match *clkdlybuf* $master] ||
        [string match *sdlclkp* $master]} {
        lappend kept [$inst getName]
    }
}
set_dont_touch [get_cells $kept]
repair_timing -recover_power $sizing(recover_percent) -setup_margin $sizing(setup_margin)
unset_dont_touch [get_cells $kept]
set_padding
detailed_placement
check_placement -verbose

# Routing again over the resized cells, then antennas
global_route -guide_file $build/9_size_down.guide -congestion_report_file $build/9_size_down_congestion.rpt
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
detailed_placement
check_placement -verbose
global_route -guide_file $build/9_size_down.guide -congestion_report_file $build/9_size_down_congestion.rpt
check_antennas

estimate_parasitics -global_routing
puts "size down: after"
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -digits 3
save_stage 9_size_down
