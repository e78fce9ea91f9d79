# Clock trees of clk and smp_clk, then repair against the propagated clocks

source [file dirname [info script]]/common.tcl
open_stage 7_detail_place

set_routing_layers -signal $common(signal_layers) -clock $common(clock_layers)
estimate_parasitics -placement

# The tree passes each clock gate, so the two array gates, the two power
# unit gates and the two refill gates each get a subtree of their own,
# balanced against the ungated registers.
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_enable -max_skew $cts(max_skew)
repair_clock_nets

# constraints again, now that the port budgets can follow the tree
read_constraints 1
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $detail(tie_padding) -right $detail(tie_padding)
repair_nets
repair_timing -setup -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
save_stage 8_clock_tree
