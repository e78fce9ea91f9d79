# Shared by every layout stage: views, corners, saving

source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)
set views $build/views
set_thread_count $common(threads)

proc read_views {} {
    global common views
    read_lef $common(platform)/lef/sky130_fd_sc_hd.tlef
    read_lef $common(platform)/lef/sky130_fd_sc_hd_merged.lef
    foreach master $common(sram_masters) {
        read_lef $views/$master.lef
    }

    # The SRAMs have a typical view only; both corners take it, and the
    # SDC derates it by 10%.
    define_corners slow fast
    read_liberty -corner slow $common(libs)/$common(slow_lib)
    read_liberty -corner fast $common(libs)/$common(fast_lib)
    foreach master $common(sram_masters) {
        read_liberty -corner slow $views/${master}_TT_1p8V_25C.lib
        read_liberty -corner fast $views/${master}_TT_1p8V_25C.lib
    }
}

# Behind the clock tree the port budgets count from the tree's mean
# arrival, which the constraints find only once clock_tree_built is set.
proc read_constraints {{tree 0}} {
    global common
    set ::clock_tree_built $tree
    read_sdc constraints/ddmc_func.sdc
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
    source $common(platform)/setRC.tcl
    set_dont_use $common(dont_use)
}

proc open_stage {name {tree 0}} {
    global build
    read_views
    read_db $build/$name.odb
    read_constraints $tree
    if {$tree} {
        hold_spare_flops
    }
}

# Spare flops stay free while the tree is built, since a dont_touch sink
# stops the tree builder. Behind the tree the repairs must not size them
# (the spare check counts a resized spare as missing), so they are held
# while a stage runs and freed again when it is saved.
proc hold_spare_flops {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_flop_* [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::held_spare_flops $inst
        }
    }
}

proc free_spare_flops {} {
    if {[info exists ::held_spare_flops]} {
        foreach inst $::held_spare_flops {
            $inst setDoNotTouch 0
        }
        unset ::held_spare_flops
    }
}

proc save_stage {name} {
    global build
    free_spare_flops
    write_db $build/$name.odb
    write_def $build/$name.def
    write_verilog $build/$name.v
}

# Layout state after a step, for comparing two starts of a stage: every
# instance with its place, every net with its pins, and a DEF for the
# wires. Nothing is written unless STEP_DUMP names a folder.
proc dump_step {stage name} {
    global dump_count
    if {![info exists ::env(STEP_DUMP)] || $::env(STEP_DUMP) eq ""} return
    set folder $::env(STEP_DUMP)/$stage
    file mkdir $folder
    incr dump_count
    set prefix $folder/[format %02d $dump_count]_$name
    set block [ord::get_db_block]
    set channel [open $prefix.txt w]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        puts $channel "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
    }
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        puts $channel "net [$net getName] [$net getSigType] [lsort $pins]"
    }
    close $channel
    write_def $prefix.def
}

# Slew, load and fan-out repair. Sign-off holds every net to its limits,
# those that scan_en holds constant in each mode too, so scan_en is let
# free for the repair and held low again after it.
proc repair_nets {} {
    global detail scan
    set_max_fanout $detail(max_fanout) [current_design]
    unset_case_analysis [get_ports $scan(enable)]
    repair_design -case_ports -slew_margin $detail(slew_margin)
    set_case_analysis 0 [get_ports $scan(enable)]
}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

# the SRAM behind a wrapper instance, by the wrapper's name
proc macro_named {wrapper master} {
    foreach inst [macros_of $master] {
        if {[regexp "^[string map {. \\.} $wrapper](\\.|/)u_macro\$" [$inst getName]]} {
            return $inst
        }
    }
    error "no $master found under $wrapper"
}

# Placement padding. Tie cells keep a site clear on each side, because
# beside some cells they break the n-well rule npc.2. The registers of the
# units that revision B changes, and the gates that drive or load them,
# keep free sites beside them through every legalization of the base, so
# that the ECO finds room next to its loads (eco_room in the settings).
proc set_padding {} {
    global detail place
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $detail(tie_padding) -right $detail(tie_padding)
    set registers [dict create]
    set gates [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach {module register_sites gate_sites} $place(eco_room) {
            if {[string match $module.* [$inst getName]]} {
                dict set registers $inst [list $register_sites $gate_sites]
                break
            }
        }
    }
    dict for {register sites} $registers {
        lassign $sites register_sites gate_sites
        foreach iterm [$register getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked]} continue
            if {[llength [$net getITerms]] > $place(eco_room_fanout)} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[dict exists $registers $inst] || [$inst isBlock] || [[$inst getMaster] isSequential]} continue
                dict set gates $inst $gate_sites
            }
        }
    }
    dict for {inst sites} $registers {
        set sites [lindex $sites 0]
        set_placement_padding -instances [sta::find_instance [$inst getName]] -left $sites -right $sites
    }
    dict for {inst sites} $gates {
        set_placement_padding -instances [sta::find_instance [$inst getName]] -left $sites -right $sites
    }
    puts "padding: [dict size $registers] registers and [dict size $gates] gates keep room for the ECO"
}
