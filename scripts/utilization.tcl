# Utilization of the placed layout and at the start, from the synthesized netlist: PLACED, NETLIST, VIEWS, LIMIT (or none)

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEWS)/*.lef] {
    read_lef $lef
}
read_def $::env(PLACED)
set db [ord::get_db]
set block [ord::get_db_block]

proc area_of {master} {
    expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}
}

# core
set core [$block getCoreArea]
set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
if {$core_area <= 0} {
    puts "UTILIZATION FAIL: no core area in $::env(PLACED)"
    exit 1
}

# placed cells, taps and macros
set cells 0.0
set taps 0.0
set macros 0.0
set cell_count 0
set tap_count 0
set spares 0.0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
        set spares [expr {$spares + [area_of $master]}]
        incr spare_count
    }
    if {[$master isBlock]} {
        set macros [expr {$macros + [area_of $master]}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set taps [expr {$taps + [area_of $master]}]
        incr tap_count
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cells [expr {$cells + [area_of $master]}]
        incr cell_count
    }
}
set placed [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
puts [format "utilization placed   %5.2f%%: %d cells %.0f um2, %d taps %.0f um2, macros %.0f um2, core %.0f um2" \
    $placed $cell_count $cells $tap_count $taps $macros $core_area]

# synthesized cells and macros over the same core
set channel [open $::env(NETLIST) r]
set text [read $channel]
close $channel
set synthesized 0.0
set synthesized_macros 0.0
set synthesized_count 0
foreach {line master_name} [regexp -all -inline -line {^\s*(sky130_\w+)\s+\S+\s*\(} $text] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        puts "UTILIZATION FAIL: $master_name of the netlist has no LEF"
        exit 1
    }
    if {[$master isBlock]} {
        set synthesized_macros [expr {$synthesized_macros + [area_of $master]}]
    } else {
        set synthesized [expr {$synthesized + [area_of $master]}]
        incr synthesized_count
    }
}
if {$synthesized_count == 0} {
    puts "UTILIZATION FAIL: no cells read from $::env(NETLIST)"
    exit 1
}
set start [expr {100.0 * ($synthesized + $synthesized_macros) / $core_area}]
set limit $::env(LIMIT)
puts [format "utilization starting %5.2f%%: %d cells %.0f um2, macros %.0f um2, %s" \
    $start $synthesized_count $synthesized $synthesized_macros \
    [expr {$limit eq "none" ? "no limit" : [format "at most %.1f%%" $limit]}]]

# The spares are placed after synthesis, so they count beside the limit.
puts [format "utilization starting %5.2f%% with the %d spare cells (%.0f um2) of the layout" \
    [expr {100.0 * ($synthesized + $synthesized_macros + $spares) / $core_area}] $spare_count $spares]

if {$limit eq "none"} {
    puts "UTILIZATION REPORTED"
    exit 0
}
if {$start > $limit} {
    puts "UTILIZATION FAIL: starting utilization over the limit"
    exit 1
}
puts "UTILIZATION PASS"
