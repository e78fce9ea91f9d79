# Fan-in cones of the changed points, from the revision-B netlist:
# tclsh eco_cones.tcl BASE.v REVB.v CHANGED.txt PATCH.tcl
#
# A cone ends at registers that the base already holds, at ports and at
# macro outputs; new registers and every gate inside are copied. The patch
# names only registers, ports and macros of the base, so that it applies to
# any layout built from the base netlist.

lassign $argv base_file revb_file changed_file patch_file

set output_pins {X Y Q Q_N SUM COUT HI LO GCLK dout0 dout1}

# instances, pins and drivers of a synthesized netlist
proc read_netlist {path} {
    global output_pins
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set instances [dict create]
    set drivers [dict create]
    set inputs {}
    foreach {all direction range names} [regexp -all -inline -line {^  (input|output) (\[\d+:\d+\] )?(.*);} $text] {
        foreach port [split $names ,] {
            set port [string trim $port]
            if {$range eq ""} {
                set bits [list $port]
            } else {
                regexp {\[(\d+):(\d+)\]} $range -> high low
                set bits {}
                for {set bit $high} {$bit >= $low} {incr bit -1} {
                    lappend bits "$port\[$bit\]"
                }
            }
            if {$direction eq "input"} {
                lappend inputs {*}$bits
            }
        }
    }
    foreach line [split $text "\n"] {
        if {[regexp {^  (sky130_\w+) (\\\S+ |\S+) *\($} $line -> master name]} {
            set name [string trimleft [string trim $name] \\]
            set pins [dict create]
        } elseif {[regexp {^    \.(\w+)\((.*)\),?$} $line -> pin value]} {
            set value [string trim $value]
            if {[string index $value 0] eq "\{"} {
                set items [regexp -all -inline {\\\S+|[^\s,\{\}]+} [string range $value 1 end-1]]
                set bit [llength $items]
                foreach item $items {
                    incr bit -1
                    dict set pins "$pin\[$bit\]" [net_name $item]
                }
            } else {
                dict set pins $pin [net_name $value]
            }
        } elseif {[string match {  );*} $line] && [info exists pins]} {
            dict set instances $name [list $master $pins]
            dict for {pin net} $pins {
                regsub {\[\d+\]$} $pin {} base_pin
                if {$base_pin in $output_pins} {
                    dict set drivers $net [list $name $pin]
                }
            }
            unset pins
        }
    }
    return [list $instances $drivers $inputs]
}

proc net_name {item} {
    if {[regexp {^\d+'[bh]} $item]} {
        error "eco cones: constant $item in a connection"
    }
    return [string trimleft $item \\]
}

proc is_register {master} {
    regexp {__(df|sdf|edf|sedf)\w+$} $master
}

proc stripped {name} {
    regsub {\$_\w+$} $name {} name
    return $name
}

lassign [read_netlist $base_file] base_instances
lassign [read_netlist $revb_file] instances drivers inputs

# registers by name without the synthesis suffix
set base_registers [dict create]
dict for {name record} $base_instances {
    if {[is_register [lindex $record 0]]} {
        dict set base_registers [stripped $name] $name
    }
}
set revb_registers [dict create]
set renames {}
set new_registers {}
dict for {name record} $instances {
    if {![is_register [lindex $record 0]]} continue
    set key [stripped $name]
    dict set revb_registers $key $name
    if {![dict exists $base_registers $key]} {
        lappend new_registers $name
    } elseif {[dict get $base_registers $key] ne $name} {
        lappend renames [list [dict get $base_registers $key] $name]
    }
}
set removed {}
dict for {key name} $base_registers {
    if {![dict exists $revb_registers $key]} {
        lappend removed $name
    }
}

# the changed points: pins of registers that the base holds
set sinks {}
set channel [open $changed_file r]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line name pin
    if {![dict exists $instances $name]} {
        error "eco cones: changed point $name is not in the revision-B netlist"
    }
    if {$name ni $new_registers} {
        lappend sinks [list $name $pin [dict get [lindex [dict get $instances $name] 1] $pin]]
    }
}
close $channel

# The data inputs of unchanged registers and of the macros carry the same
# function in both netlists, so a cone stops there too and takes the net
# that drives that pin in the layout.
set changed_pins [dict create]
foreach sink $sinks {
    dict set changed_pins [lindex $sink 0]/[lindex $sink 1] 1
}
set reused [dict create]
dict for {name record} $instances {
    lassign $record master pins
    if {[string match sky130_sram_* $master]} {
        set kind macro
    } elseif {[is_register $master] && $name ni $new_registers} {
        set kind register
    } else {
        continue
    }
    dict for {pin net} $pins {
        regsub {\[\d+\]$} $pin {} base_pin
        if {$base_pin in $output_pins || $base_pin in {CLK clk0 clk1}} continue
        if {[dict exists $changed_pins $name/$pin]} continue
        if {![dict exists $reused $net]} {
            dict set reused $net [list input $name $pin]
        }
    }
}

# Walk back from each net that the patch must drive. A net is a leaf at a
# register of the base, a port or a macro; anything else is copied.
set leaves [dict create]
set cells [dict create]
set visited [dict create]
set pending {}
foreach sink $sinks {
    lappend pending [lindex $sink 2]
}
foreach name $new_registers {
    dict for {pin net} [lindex [dict get $instances $name] 1] {
        if {$pin ni {CLK Q Q_N}} {
            lappend pending $net
        }
    }
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    if {[dict exists $reused $net]} {
        dict set leaves $net [dict get $reused $net]
        continue
    }
    if {![dict exists $drivers $net]} {
        if {$net ni $inputs} {
            error "eco cones: $net has no driver"
        }
        dict set leaves $net [list port $net]
        continue
    }
    lassign [dict get $drivers $net] driver pin
    lassign [dict get $instances $driver] master pins
    if {[string match sky130_sram_* $master]} {
        dict set leaves $net [list macro $driver $pin]
    } elseif {[is_register $master]} {
        if {$driver ni $new_registers} {
            dict set leaves $net [list register $driver $pin]
        }
    } elseif {[string match *sdlclkp* $master]} {
        error "eco cones: the clock gate $driver drives $net inside a cone"
    } else {
        dict set cells $driver 1
        dict for {input value} $pins {
            if {$input ni $output_pins} {
                lappend pending $value
            }
        }
    }
}

# the clock of each new register: a port, or a clock gate by name
proc clock_root {net} {
    global drivers instances
    for {set depth 0} {$depth < 16} {incr depth} {
        if {![dict exists $drivers $net]} {
            return [list port $net]
        }
        lassign [dict get $drivers $net] driver pin
        set master [lindex [dict get $instances $driver] 0]
        if {[string match *sdlclkp* $master]} {
            return [list gate $driver]
        }
        if {![string match *buf* $master]} {
            error "eco cones: $driver ($master) lies on the clock of a new register"
        }
        set net [dict get [lindex [dict get $instances $driver] 1] A]
    }
    error "eco cones: no clock root behind $net"
}

# patch file
set channel [open $patch_file w]
puts $channel "# generated by flow/eco_cones.tcl from [file tail $revb_file] and [file tail $changed_file]"
puts $channel [list set patch(renames) $renames]
puts $channel [list set patch(removed) $removed]
set records {}
foreach name [lsort $new_registers] {
    lassign [dict get $instances $name] master pins
    lappend records [list $name $master [dict remove $pins CLK] [clock_root [dict get $pins CLK]]]
}
puts $channel [list set patch(registers) $records]
set records {}
foreach name [lsort [dict keys $cells]] {
    lappend records [list $name {*}[dict get $instances $name]]
}
puts $channel [list set patch(cells) $records]
puts $channel [list set patch(leaves) $leaves]
puts $channel [list set patch(sinks) $sinks]
close $channel
puts "eco cones: [llength $sinks] changed pins, [llength $new_registers] new registers,\
    [dict size $cells] gates, [dict size $leaves] leaf nets, [llength $renames] renamed, [llength $removed] removed"
