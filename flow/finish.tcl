# Antenna check, fillers and the final layout

source [file dirname [info script]]/common.tcl
open_stage 10_detail_route 1

check_antennas -report_file $build/11_antenna.rpt
filler_placement $finish(fillers)
global_connect
check_placement -verbose

extract_parasitics -for_timing
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -digits 3

# limits as sign-off reads them, scan_en free
unset_case_analysis [get_ports $scan(enable)]
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 11_finish
