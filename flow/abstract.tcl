# Hand-off LEF abstract and the constraints of both modes as written out

source [file dirname [info script]]/common.tcl
set out $::env(HANDOFF)

read_lef $common(platform)/lef/sky130_fd_sc_hd.tlef
read_lef $common(platform)/lef/sky130_fd_sc_hd_merged.lef
foreach master $common(sram_masters) {
    read_lef $views/$master.lef
}
read_liberty $common(libs)/$common(slow_lib)
foreach master $common(sram_masters) {
    read_liberty $views/${master}_TT_1p8V_25C.lib
}
read_db $build/12_post_route.odb

write_abstract_lef -bloat_occupied_layers $out/ddmc.lef

# The committed constraints call the sign-off command's helper for the
# tree's mean arrival; the written copies hold its result instead, so
# they stand alone.
read_spef $out/ddmc_ss_100C_1v60.spef
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    read_sdc constraints/ddmc_$mode.sdc
    set_propagated_clock [all_clocks]
}
foreach mode {func shift} {
    write_sdc -mode $mode -digits 4 $out/ddmc_$mode.sdc
}
