# Repair and detailed placement

source [file dirname [info script]]/common.tcl
open_stage 6_scan_stitch

set_routing_layers -signal $common(signal_layers) -clock $common(clock_layers)
estimate_parasitics -placement

# a buffer at every port, so no port drives or loads inner logic directly
buffer_ports -inputs -outputs

# scan_en gets a buffer tree under a fan-out limit of the flow's own.
# Extracted wires come out slower than these estimates, so repairs keep a
# share of each slew limit in hand.
repair_nets

# spare clusters, held in place until now
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

set_padding
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement

# Every output comes straight from a register: an AHB path from input to
# output would need 4.7 + 4.7 + 0.283 ns, more than the period.
set through [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -unconstrained -group_path_count 10]
puts "ports: [llength $through] paths from an input port to an output port"
if {[llength $through]} {
    report_checks -from [all_inputs -no_clocks] -to [all_outputs] -unconstrained -group_path_count 10
    error "detail place: paths join input and output ports"
}

report_design_area
report_cell_usage
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3
save_stage 7_detail_place
