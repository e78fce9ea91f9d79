# Repair and detailed placement

source [file dirname [info script]]/common.tcl
open_stage 6_scan_stitch

set_routing_layers -signal $common(signal_layers) -clock $common(clock_layers)
estimate_parasitics -placement

# scan_en is held by case analysis in the constraints, so its net is only
# buffered for load under a fan-out limit of the flow's own.
set_max_fanout $detail(max_fanout) [current_design]
repair_design -case_ports

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $detail(tie_padding) -right $detail(tie_padding)
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_cell_usage
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3
save_stage 7_detail_place
