# Layout picture: openroad -no_init -exit picture.tcl, with DEF and IMAGE set

source [file dirname [info script]]/settings.tcl
read_lef $common(platform)/lef/sky130_fd_sc_hd.tlef
read_lef $common(platform)/lef/sky130_fd_sc_hd_merged.lef
foreach master $common(sram_masters) {
    read_lef $::env(FLOW_BUILD)/views/$master.lef
}
read_def $::env(DEF)

# cells and signal wires, without the grid
save_image -width $picture(width) -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(IMAGE)
