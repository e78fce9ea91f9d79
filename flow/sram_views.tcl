#!/usr/bin/env tclsh
# Run-time copies of the SRAM views: usage sram_views.tcl OUTDIR

set out_dir [lindex $argv 0]
file mkdir $out_dir
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    # Liberty: the 0.04 ns limit on address and mask pins is met by no cell
    # and stops slew repair, so it is dropped here and the SDC sets the limit.
    set text [read_text $kit/lib/${macro}_TT_1p8V_25C.lib]
    set count [regsub -all {\n[ \t]*max_transition[ \t]*:[ \t]*0\.04[ \t]*;} $text "" text]
    if {$count == 0} {
        error "$macro: no 0.04 ns max_transition found"
    }
    write_text $out_dir/${macro}_TT_1p8V_25C.lib $text

    # LEF: the kit states no gate area, so the antenna checker would pass
    # any wire into these pins; each input pin gets the area of a small gate.
    set text [read_text $kit/lef/$macro.lef]
    set count [regsub -all {(\n[ \t]*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text]
    if {$count == 0} {
        error "$macro: no input pin found"
    }
    write_text $out_dir/$macro.lef $text
    puts "$macro: views in $out_dir"
}
