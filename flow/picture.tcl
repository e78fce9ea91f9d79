# Layout picture: openroad -no_init -exit picture.tcl, with DEF and IMAGE set

source [file dirname [info script]]/settings.tcl
read_lef $common(platform)/lef/sky130_fd_sc_hd.tlef
read_lef $common(platform)/lef/sky130_fd_sc_hd_merged.lef
foreach master $common(sram_masters) {
    read_lef $::env(FLOW_BUILD)/views/$master.lef
}
read_def $::env(DEF)

# The grid and the signal wires are left out: with the signal wires an
# 800 pixel picture takes over 300 kB and shows little more than a fog.
set hidden {}
foreach nets $picture(hidden_nets) {
    lappend hidden -display_option [list Nets/$nets false]
}
save_image -width $picture(width) {*}$hidden $::env(IMAGE)
