# Well taps

source [file dirname [info script]]/common.tcl
open_stage 2_grid

tapcell -tapcell_master $taps(master) -distance $taps(distance) \
    -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)
global_connect

report_design_area
save_stage 3_taps
