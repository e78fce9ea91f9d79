# Hand-off timing views at one corner: SPEF and Liberty

source [file dirname [info script]]/common.tcl
set out $::env(HANDOFF)
set corner $::env(CORNER)

read_lef $common(platform)/lef/sky130_fd_sc_hd.tlef
read_lef $common(platform)/lef/sky130_fd_sc_hd_merged.lef
foreach master $common(sram_masters) {
    read_lef $views/$master.lef
}

# One corner a session: with several loaded, the model of a fast corner
# gets the slow corner's clock-to-output and hides hold misses above it.
read_liberty $common(libs)/sky130_fd_sc_hd__$corner.lib
foreach master $common(sram_masters) {
    read_liberty $views/${master}_TT_1p8V_25C.lib
}
read_db $build/12_post_route.odb

# parasitics
# The technology LEF gives the cuts no resistance, so they get the kit's
# figures for one cut.
foreach {layer ohms} $handoff(cut_ohms) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $handoff(rc) $corner].calibre
write_spef $out/ddmc_$corner.spef
read_spef $out/ddmc_$corner.spef

# functional constraints behind the tree
set ::clock_tree_built 1
read_sdc $out/model_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name ddmc_$corner -cell_name ddmc $out/ddmc_$corner.lib
