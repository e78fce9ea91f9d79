# r40 trial: setup repair on revision B's routed layout with sign-off's
# parasitics of it, every base cell and net held as in the post-route
# stage. Run from the project's root with the layout tool, e.g.
#   FLOW_BUILD=build/revb/flow PARASITICS=build/signoff/ddmc_revb/parasitics \
#   VARIANT=fill_inc_base MARGIN=0.25 <layout tool> runs/r40_trial.tcl
# VARIANT holds any of: fill (remove the fillers first), inc (start an
# incremental global route first), flops (allow the sedfxtp sizes), and one
# of base (sizes and pin swaps), remap (also buffers and rebuilt logic).
source flow/common.tcl
set_thread_count 4
open_stage 15_eco_post_route 1
set block [ord::get_db_block]
read_spef -corner slow $::env(PARASITICS)/ss_100C_1v60.spef
read_spef -corner fast $::env(PARASITICS)/ff_n40C_1v95.spef
report_worst_slack -max -digits 3
report_tns -digits 3
set variant $::env(VARIANT)

set is_new [dict create]
set channel [open $build/15_eco_post_route_added.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set is_new [$block findInst $name] 1
}
close $channel
set touched [dict create]
dict for {inst flag} $is_new {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched $net 1
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst] || [[$inst getMaster] getType] ne "CORE"} continue
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched $net]} {
        $net setDoNotTouch 1
    }
}

if {[string match *fill* $variant]} {
    remove_fillers
}
if {[string match *inc* $variant]} {
    set_routing_layers -signal $common(signal_layers) -clock $common(clock_layers)
    foreach {layer share} $route(adjustments) {
        set_global_routing_layer_adjustment $layer $share
    }
    global_route -start_incremental
}
if {[string match *flops* $variant]} {
    set_dont_use {sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedfxbp*}
}
set count [llength [$block getInsts]]
switch -glob $variant {
    *base* { repair_timing -setup -setup_margin $::env(MARGIN) -sequence {size swap} -skip_last_gasp }
    *remap* { repair_timing -setup -setup_margin $::env(MARGIN) -sequence {size swap buffer remap} -skip_last_gasp }
    default { error "r40 trial: no repair named in $variant" }
}
puts "r40 trial $variant: instances [expr {[llength [$block getInsts]] - $count}] more"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
