# gatesyn synth.tcl OUT_DIR FILE_LIST VIEW_DIR SDC
lassign $argv out_dir file_list view_dir sdc_file
file mkdir $out_dir
set_thread_count 8

# libraries: slow corner first, macros last
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $view_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $view_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# wire estimate from the layers
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $view_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $view_dir/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# cells barred
# Enable flops would become sedfxtp under scan, 0.2 ns slower than a
# plain scan flop behind a mux; latches and scan flops are left to the
# RTL's own clock gates and to scan insertion.
set_dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# registers by name, each holding its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set channel [open $file_list r]
set sources [split [string trim [read $channel]] "\n"]
close $channel
read_slang -top ddmc {*}$sources
link_design ddmc
read_sdc -read_dir /opt/signoff $sdc_file

# The revision byte's tie cells stay as written, one per bit, so that a
# revision number can later change in metal alone.
set revision_ties [get_cells u_regfile.u_revision.u_tie_*]
if {[llength $revision_ties] != 8} {
    error "expected 8 revision tie cells, found [llength $revision_ties]"
}
set_dont_touch $revision_ties

synthesize -stages $out_dir/stages
write_netlist $out_dir/ddmc.v
write_register_record $out_dir/registers.tsv

report_results > $out_dir/results.rpt
report_design_area >> $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
