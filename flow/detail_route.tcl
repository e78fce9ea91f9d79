# Detailed route

source [file dirname [info script]]/common.tcl
open_stage 9_size_down 1

set_routing_layers -signal $common(signal_layers) -clock $common(clock_layers)
read_guides $build/9_size_down.guide
lassign [split $common(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/10_detail_route.drc
save_stage 10_detail_route
