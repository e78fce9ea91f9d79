# Scan flops: every flop but the synchronizer stages takes its scan twin

source [file dirname [info script]]/common.tcl
open_stage 3_taps

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $scan(enable)] getNet]

# twins by master
array set twin_of {}
set master_names {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        lappend master_names [$master getName]
    }
}
foreach master_name $master_names {
    if {![regexp {^(sky130_fd_sc_hd__)([a-z]+)_(\d+)$} $master_name -> prefix kind size]} continue
    if {![dict exists $scan(twins) $kind]} continue
    set twin [$db findMaster $prefix[dict get $scan(twins) $kind]_$size]
    if {$twin eq "NULL"} {
        set twin [$db findMaster $prefix[dict get $scan(twins) $kind]_1]
    }
    set twin_of($master_name) $twin
}

# Each flop is rebuilt under its own name on the twin master, with its
# pins and placement region as before; SCE goes to scan_en now, and SCD
# is tied in the chains later.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists twin_of($master_name)]} continue
    set name [$inst getName]
    if {[regexp $scan(excluded) $name]} {
        lappend kept $name
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin_of($master_name) $name]
    if {$region ne "NULL"} {
        $region addInst $scan_inst
    }
    foreach {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, [llength $kept] kept out of the chains"
foreach name [lsort $kept] {
    puts "scan swap: kept $name"
}

report_design_area
save_stage 4_scan_swap
