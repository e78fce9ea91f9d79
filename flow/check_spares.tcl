# Spare clusters: openroad -exit with DEF and SPARES, optionally REFERENCE, USED and CASE

if {![info exists block]} {
    source [file dirname [info script]]/settings.tcl
    read_lef $common(platform)/lef/sky130_fd_sc_hd.tlef
    read_lef $common(platform)/lef/sky130_fd_sc_hd_merged.lef
    foreach master $common(sram_masters) {
        read_lef $::env(FLOW_BUILD)/views/$master.lef
    }
    read_def $::env(DEF)
    set block [ord::get_db_block]
    if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
        source $::env(CASE)
    }
    set failures 0
    proc result {name ok text} {
        global failures
        puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
        if {!$ok} {
            incr failures
        }
    }
    set standalone 1
}

# the spares that the spare stage made, by name and master
set listed {}
set channel [open $::env(SPARES) r]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
        dict set listed {*}$line
    }
}
close $channel
if {![dict size $listed]} {
    result spares 0 "no spares listed in $::env(SPARES)"
}

# Spares that a metal-only change has taken are reconnected on purpose:
# they must still be in place but are not held to the tie rules.
set used {}
if {[info exists ::env(USED)] && $::env(USED) ne ""} {
    set channel [open $::env(USED) r]
    set used [split [string trim [read $channel]]]
    close $channel
}

# places in the reference layout
set reference {}
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
    set channel [open $::env(REFERENCE) r]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(spare_\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name x y orient]} {
            set orient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90} $orient]
            dict set reference $name [list $x $y $orient]
        }
    }
    close $channel
    if {![dict size $reference]} {
        result spare_places 0 "no spares found in $::env(REFERENCE)"
    }
}

# the port behind a net, through buffers
proc port_behind {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            foreach input [[$candidate getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}
# the first clock gate met going back from a net towards its port
proc gate_behind {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm GATE] ne "NULL"} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

set missing {}
set untied {}
set driving {}
set unclocked {}
set gated {}
set unchained {}
set moved {}
set clusters {}
set leaves {}
dict for {name master_name} $listed {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        lappend missing $name
        continue
    }
    regexp {^spare_(\d+)_} $name -> cluster
    dict set clusters $cluster 1
    if {[dict exists $reference $name]} {
        lassign [$inst getLocation] x y
        if {[list $x $y [$inst getOrient]] ne [dict get $reference $name]} {
            lappend moved $name
        }
    } elseif {[dict size $reference]} {
        lappend moved $name
    }
    if {$name in $used} continue

    set low spare_${cluster}_low
    set high spare_${cluster}_high
    set flop [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {[string match *_tie $name]} {
            set wanted [dict get {HI high LO low} $pin]
            if {$net_name ne [set $wanted]} {
                lappend untied "$name/$pin"
            }
        } elseif {[string match *diode* $master_name]} {
            if {$net ne "NULL"} {
                lappend untied "$name/$pin"
            }
        } elseif {$flop && $pin eq "CLK"} {
            if {$net eq "NULL" || [port_behind $net] ne "clk"} {
                lappend unclocked $name
            } elseif {[set gate [gate_behind $net]] ne ""} {
                lappend gated "$name behind $gate"
            } elseif {![llength [$net getBTerms]]} {
                set leaf [driver_of $net]
                if {$leaf eq "NULL" || ![string match *clkbuf* [[[$leaf getInst] getMaster] getName]]} {
                    lappend unclocked $name
                } else {
                    lassign [[$leaf getInst] getLocation] leaf_x leaf_y
                    lassign [$inst getLocation] x y
                    lappend leaves [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / 1000.0}]
                }
            }
        } elseif {$flop && $pin eq "SCE"} {
            if {$net eq "NULL" || [port_behind $net] ne $scan(enable)} {
                lappend untied "$name/$pin"
            }
        } elseif {$flop && $pin in {SCD Q}} {
            if {$net eq "NULL" || ($pin eq "SCD" && [driver_of $net] eq "NULL" && ![llength [$net getBTerms]])} {
                lappend unchained "$name/$pin"
            }
        } elseif {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                lappend driving "$name/$pin"
            }
        } elseif {$net_name ne [expr {$pin eq "RESET_B" ? $high : $low}]} {
            lappend untied "$name/$pin"
        }
    }
}

proc some {names} {
    set shown [lrange $names 0 4]
    expr {[llength $names] > 5 ? "[join $shown {, }] and [expr {[llength $names] - 5}] more" : [join $shown {, }]}
}
result spares [expr {![llength $missing] && [dict size $listed]}] \
    "[expr {[dict size $listed] - [llength $missing]}] of [dict size $listed] spares in [dict size $clusters] clusters[expr {[llength $missing] ? ", missing [some $missing]" : ""}]"
result spare_ties [expr {![llength $untied]}] \
    "inputs on their cluster's tie cell, diodes open[expr {[llength $untied] ? ", not so: [some $untied]" : ""}]"
result spare_outs [expr {![llength $driving]}] \
    "gate outputs open[expr {[llength $driving] ? ", driving: [some $driving]" : ""}]"
set tree [expr {[llength $leaves] ? [format ", on clock leaves up to %.0f um away" [tcl::mathfunc::max {*}$leaves]] : ""}]
result spare_clock [expr {![llength $unclocked]}] \
    "flops clocked from clk$tree[expr {[llength $unclocked] ? ", not so: [some $unclocked]" : ""}]"
result spare_gating [expr {![llength $gated]}] \
    "flops on ungated clk leaves[expr {[llength $gated] ? ", gated: [some $gated]" : ""}]"
result spare_chain [expr {![llength $unchained]}] \
    "flops joined into the scan chains[expr {[llength $unchained] ? ", not so: [some $unchained]" : ""}]"
if {[dict size $reference]} {
    result spare_places [expr {![llength $moved]}] \
        "[dict size $reference] spares of the reference in place[expr {[llength $moved] ? ", moved or gone: [some $moved]" : ""}]"
}
if {[llength $used]} {
    puts "spares: [llength $used] taken by the change, held only to their places"
}

if {[info exists standalone]} {
    puts [expr {$failures ? "SPARE CHECK FAIL ($failures)" : "SPARE CHECK PASS"}]
    exit [expr {$failures ? 1 : 0}]
}
