# First global placement, before the chains are stitched

source [file dirname [info script]]/common.tcl
open_stage 4_scan_swap

set_routing_layers -signal $common(signal_layers) -clock $common(clock_layers)

# tie cells and the room kept for the ECO
set_padding

global_placement -timing_driven -density $place(density) -random_seed $place(seed)

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
save_stage 5_global_place
