# Global route, repair on routed estimates, antennas

source [file dirname [info script]]/common.tcl
open_stage 8_clock_tree 1

set_routing_layers -signal $common(signal_layers) -clock $common(clock_layers)

# Lower layers lose capacity to the cells' pins and the rails; the SRAMs
# leave only their channels.
foreach {layer share} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/9_congestion.rpt

estimate_parasitics -global_routing
repair_nets
repair_timing -setup -hold -hold_margin $cts(hold_margin)
set_padding
detailed_placement
check_placement -verbose

# Routing again after repair, then antennas: the SRAM pins carry the gate
# area of the run-time LEF copies, so nets into them are judged too.
global_route -guide_file $build/9_global_route.guide -congestion_report_file $build/9_congestion.rpt
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
detailed_placement
check_placement -verbose
global_route -guide_file $build/9_global_route.guide -congestion_report_file $build/9_congestion.rpt
check_antennas

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -digits 3
save_stage 9_global_route
