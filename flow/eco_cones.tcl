# Revision-B patch for the routed base, from its netlist and the revision-B
# synthesized one:
# tclsh eco_cones.tcl LAYOUT.v REVB.v CHANGED.txt PATCH.tcl PATCHED.v [SAMPLES.txt [PLAIN.txt]]
#
# New registers and the changed inputs of base registers get revision B's
# logic. A net of the base that computes the same function on every sample
# is used as it stands, and where one net of the base decides all that
# differs behind it (the enable of a row of registers, say), only that net
# gets a new driver. Both are taken from the layout's own netlist: repair
# there clones and rebuilds gates, so a net of the synthesized base may
# compute something else in the layout. PATCHED.v is the layout's netlist
# with the patch applied, for the proof against revision B. The
# samples are random but for those of SAMPLES.txt, the register and input
# values of the differences that earlier proofs found, and the points of
# PLAIN.txt are built from their whole cones.

lassign $argv layout_file revb_file changed_file patch_file patched_file samples_file plain_file
interp recursionlimit {} 20000
source [file dirname [info script]]/settings.tcl

set output_pins {X Y Q Q_N SUM COUT HI LO GCLK dout0 dout1}
set mask [expr {(1 << $eco(samples)) - 1}]

proc net_name {item} {
    if {[regexp {^\d+'[bh]} $item]} {
        error "eco cones: constant $item in a connection"
    }
    return [string trim [string trimleft $item \\]]
}

proc base_pin {pin} {
    regsub {\[\d+\]$} $pin {} pin
    return $pin
}

# Instances, pins, drivers and loads of a netlist, written by synthesis or
# by the layout. Bus pins are taken bit by bit, and each net's spelling is
# kept for writing the netlist again.
proc read_netlist {path} {
    global output_pins spelling
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set netlist [dict create instances {} drivers {} loads {} inputs {} outputs {} header {}]
    regexp -indices -line {^\s*wire\s} $text header_end
    dict set netlist header [string range $text 0 [expr {[lindex $header_end 0] - 1}]]
    foreach {all direction range names} [regexp -all -inline -line {^\s*(input|output) (\[\d+:\d+\] )?(.*);} $text] {
        foreach port [split $names ,] {
            set port [string trim $port]
            set bits [list $port]
            if {$range ne ""} {
                regexp {\[(\d+):(\d+)\]} $range -> high low
                set bits {}
                for {set bit $high} {$bit >= $low} {incr bit -1} {
                    lappend bits "$port\[$bit\]"
                }
            }
            dict lappend netlist ${direction}s {*}$bits
        }
    }
    set instances [dict create]
    set drivers [dict create]
    set loads [dict create]
    set body ""
    foreach line [split $text "\n"] {
        if {$body eq "" && [regexp {^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*)$} $line -> master name rest]} {
            set name [string trim [string trimleft $name \\]]
            set body " $rest"
        } elseif {$body ne ""} {
            append body " " $line
        } else {
            continue
        }
        if {![regexp {\)\s*;\s*$} $body]} continue
        set pins [dict create]
        foreach {all pin value} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            set value [string trim $value]
            if {$value eq ""} continue
            if {[string index $value 0] eq "\{"} {
                set items [regexp -all -inline {\\\S+|[^\s,\{\}]+} [string range $value 1 end-1]]
                set bit [llength $items]
                foreach item $items {
                    incr bit -1
                    set net [net_name $item]
                    dict set spelling $net [string trim $item]
                    dict set pins "$pin\[$bit\]" $net
                }
            } else {
                set net [net_name $value]
                dict set spelling $net $value
                dict set pins $pin $net
            }
        }
        dict set instances $name [list $master $pins]
        dict for {pin net} $pins {
            if {[base_pin $pin] in $output_pins} {
                dict set drivers $net [list $name $pin]
            } else {
                dict lappend loads $net [list $name $pin]
            }
        }
        set body ""
    }
    dict set netlist instances $instances
    dict set netlist drivers $drivers
    dict set netlist loads $loads
    return $netlist
}

proc is_register {master} {
    regexp {__(df|sdf|edf|sedf)\w+$} $master
}

proc is_gate {master} {
    expr {[string match sky130_fd_sc_hd__* $master] && ![is_register $master] && ![string match *sdlclkp* $master]}
}

proc is_tie {master} {
    string match sky130_fd_sc_hd__conb_* $master
}

# The base's tie cell of the same name, such as one of the ID register's
# revision byte, or "" where the base has none
proc base_tie {name} {
    global base_instances
    if {[dict exists $base_instances $name] && [is_tie [lindex [dict get $base_instances $name] 0]]} {
        return $name
    }
    return ""
}

proc family {master} {
    regsub {_\d+$} $master {} master
    return $master
}

proc stripped {name} {
    regsub {\$_\w+$} $name {} name
    return $name
}

set spelling [dict create]
set base [read_netlist $layout_file]
set revb [read_netlist $revb_file]
set base_instances [dict get $base instances]
set base_drivers [dict get $base drivers]
set base_loads [dict get $base loads]
set instances [dict get $revb instances]
set drivers [dict get $revb drivers]
set inputs [dict get $revb inputs]

# cell functions from the slow corner's Liberty, one proc each
namespace eval function {}
set channel [open $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$common(slow_lib) r]
set cell ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} continue
    if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} continue
    if {$cell ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        set arguments [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $function]]
        set body [string map {! ~ * & + |} [string trim $function]]
        regsub -all {[A-Za-z_]\w*} $body {$\0} body
        if {$body eq "1"} {
            set body {$::mask}
        }
        proc function::$cell/$pin $arguments "expr {($body) & \$::mask}"
        dict set arguments_of $cell/$pin $arguments
    }
}
close $channel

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

# changed points, and those to be built from their whole cones
proc read_points {path} {
    set points {}
    if {$path ne "" && [file exists $path]} {
        set channel [open $path r]
        foreach line [split [string trim [read $channel]] "\n"] {
            if {[llength $line] == 2} {
                lappend points $line
            }
        }
        close $channel
    }
    return $points
}
set sinks {}
foreach point [read_points $changed_file] {
    lassign $point name pin
    if {![dict exists $instances $name]} {
        error "eco cones: changed point $name is not in the revision-B netlist"
    }
    if {$name ni $new_registers} {
        lappend sinks [list $name $pin [dict get [lindex [dict get $instances $name] 1] $pin]]
    }
}
set plain [dict create]
foreach point [read_points $plain_file] {
    dict set plain [join $point /] 1
}

# Samples: each register output, port and macro output of the two
# netlists takes the same random bits in both. In a quarter of them every
# bus holds a small number, so that compares with addresses and other
# constants come out true often enough to tell such logic apart.
set small [expr {(1 << ($eco(samples) / 4)) - 1}]
expr {srand($eco(seed))}
set leaf_values [dict create]
proc leaf_value {key} {
    global leaf_values eco mask
    if {![dict exists $leaf_values $key]} {
        set value 0
        for {set bit 0} {$bit < $eco(samples)} {incr bit 30} {
            set value [expr {($value << 30) | int(rand() * 1073741824)}]
        }
        set value [expr {$value & $mask}]
        if {[regexp {\[(\d+)\]( \w+)?$} $key -> index] && $index >= $eco(small_bits)} {
            set value [expr {$value & ~$::small}]
        }
        if {[dict exists $::fixed_bits $key]} {
            foreach {bit level} [dict get $::fixed_bits $key] {
                set value [expr {$level ? $value | (1 << $bit) : $value & ~(1 << $bit)}]
            }
        }
        dict set leaf_values $key $value
    }
    return [dict get $leaf_values $key]
}

# Sample i takes the values of the i-th difference found before.
set fixed_bits [dict create]
if {$samples_file ne "" && [file exists $samples_file]} {
    set channel [open $samples_file r]
    set bit 0
    foreach line [split [string trim [read $channel]] "\n"] {
        if {$line eq "" || $bit >= $eco(samples)} continue
        dict for {name level} [lindex $line 0] {
            if {[regexp {^(.*):(\w+)$} $name -> owner pin]} {
                set master [lindex [dict get [expr {[dict exists $instances $owner] ? $instances : $base_instances}] $owner] 0]
                if {[is_register $master]} {
                    set key "register [stripped $owner] [string toupper $pin]"
                } else {
                    set key "macro $owner $pin"
                }
            } else {
                set key "net $name"
            }
            dict lappend fixed_bits $key $bit $level
        }
        incr bit
    }
    close $channel
    puts "eco cones: $bit samples from earlier differences"
}

set netlists(base) $base
set netlists(revb) $revb
proc signature {side net} {
    upvar #0 signatures_$side memo
    if {[info exists memo($net)]} {
        return $memo($net)
    }
    set drivers [dict get $::netlists($side) drivers]
    if {![dict exists $drivers $net]} {
        set value [leaf_value "net $net"]
    } else {
        lassign [dict get $drivers $net] driver pin
        lassign [dict get $::netlists($side) instances $driver] master pins
        if {[is_register $master]} {
            set value [leaf_value "register [stripped $driver] $pin"]
        } elseif {![is_gate $master]} {
            set value [leaf_value "macro $driver $pin"]
        } else {
            set values {}
            foreach argument [dict get $::arguments_of $master/$pin] {
                lappend values [signature $side [dict get $pins $argument]]
            }
            set value [function::$master/$pin {*}$values]
        }
    }
    set memo($net) $value
    return $value
}

# Nets of the layout driven by gates. Constant samples are left out: a
# rare event would look like a tie.
set reusable [dict create]
dict for {net driver} $base_drivers {
    lassign $driver name pin
    set master [lindex [dict get $base_instances $name] 0]
    if {![is_gate $master]} continue
    set value [signature base $net]
    if {$value == 0 || $value == $mask || [dict exists $reusable $value]} continue
    dict set reusable $value $net
}
puts "eco cones: [dict size $reusable] nets of the base can serve"

# The data inputs of unchanged registers and of the macros carry the same
# function in both netlists, so a cone stops there and takes the net that
# drives that pin in the layout.
set changed_pins [dict create]
foreach sink $sinks {
    dict set changed_pins [lindex $sink 0]/[lindex $sink 1] 1
}
set inputs_of_kept [dict create]
dict for {name record} $instances {
    lassign $record master pins
    if {!([string match sky130_sram_* $master] || ([is_register $master] && $name ni $new_registers))} continue
    dict for {pin net} $pins {
        if {[base_pin $pin] in $output_pins || [base_pin $pin] in {CLK clk0 clk1}} continue
        if {[dict exists $changed_pins $name/$pin] || [dict exists $inputs_of_kept $net]} continue
        dict set inputs_of_kept $net [list input $name $pin]
    }
}

# Where a revision-B net comes from: a leaf that the layout has, a new
# register, or a gate to copy.
set forbidden [dict create]
proc leaf_of {net reuse} {
    global inputs_of_kept drivers instances inputs new_registers reusable forbidden base_instances
    if {[dict exists $inputs_of_kept $net]} {
        return [dict get $inputs_of_kept $net]
    }
    if {![dict exists $drivers $net]} {
        if {$net ni $inputs} {
            error "eco cones: $net has no driver"
        }
        return [list port $net]
    }
    lassign [dict get $drivers $net] driver pin
    set master [lindex [dict get $instances $driver] 0]
    if {[string match sky130_sram_* $master]} {
        return [list macro $driver $pin]
    }
    if {[is_register $master]} {
        return [expr {$driver in $new_registers ? "new" : [list register $driver $pin]}]
    }
    if {[string match *sdlclkp* $master]} {
        error "eco cones: the clock gate $driver drives $net inside a cone"
    }

    # A tie cell that the base keeps under the same name is taken by name,
    # like a macro pin, and never copied: a new revision number is then a
    # change of the pin that a gate reads.
    if {[is_tie $master] && [base_tie $driver] ne ""
        && [dict exists [lindex [dict get $base_instances $driver] 1] $pin]} {
        return [list macro $driver $pin]
    }
    if {$reuse} {
        set value [signature revb $net]
        if {[dict exists $reusable $value] && ![dict exists $forbidden [dict get $reusable $value]]} {
            return [list net [dict get $reusable $value]]
        }
    }
    return ""
}

# gates to copy for a net, without building anything
set costs [dict create]
proc cost {net} {
    global costs drivers instances output_pins
    if {[dict exists $costs $net]} {
        return [dict get $costs $net]
    }
    dict set costs $net 0
    set total 0
    if {[leaf_of $net 1] eq ""} {
        lassign [dict get $drivers $net] driver
        set total 1
        dict for {pin input} [lindex [dict get $instances $driver] 1] {
            if {[base_pin $pin] ni $output_pins} {
                set total [expr {$total + [cost $input]}]
            }
        }
    }
    dict set costs $net $total
    return $total
}

set leaves [dict create]
set cells [dict create]
proc build {net reuse} {
    global leaves cells drivers instances output_pins
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $leaves $net]} continue
        if {[dict exists $drivers $net] && [dict exists $cells [lindex [dict get $drivers $net] 0]]} continue
        set leaf [leaf_of $net $reuse]
        if {$leaf eq "new"} continue
        if {$leaf ne ""} {
            dict set leaves $net $leaf
            continue
        }
        lassign [dict get $drivers $net] driver
        if {[dict exists $cells $driver]} continue
        dict set cells $driver 1
        dict for {pin input} [lindex [dict get $instances $driver] 1] {
            if {[base_pin $pin] ni $output_pins} {
                lappend pending $input
            }
        }
    }
}

# the target of a base sink in revision B, or "" if it has none there
proc target {kind name pin} {
    global revb_registers instances
    if {$kind eq "port"} {
        return [signature revb $name]
    }
    if {$kind eq "register"} {
        set key [stripped $name]
        if {![dict exists $revb_registers $key]} {
            return ""
        }
        set name [dict get $revb_registers $key]
    }
    if {![dict exists $instances $name]} {
        return ""
    }
    return [signature revb [dict get [lindex [dict get $instances $name] 1] $pin]]
}

# Forward cone of a base net, to the registers, macros and ports it
# reaches; empty where it is large or reaches a clock.
set base_outputs [dict create]
foreach port [dict get $base outputs] {
    dict set base_outputs $port 1
}
proc forward {net} {
    global base_loads base_instances base_outputs eco output_pins
    set gates [dict create]
    set nets [dict create $net 1]
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $base_outputs $current]} {
            lappend sinks [list port $current {}]
        }
        if {![dict exists $base_loads $current]} continue
        foreach load [dict get $base_loads $current] {
            lassign $load name pin
            lassign [dict get $base_instances $name] master pins
            if {[is_gate $master]} {
                if {[dict exists $gates $name]} continue
                dict set gates $name 1
                if {[dict size $gates] > $eco(rectify_fanout)} {
                    return ""
                }
                dict for {output output_net} $pins {
                    if {[base_pin $output] in $output_pins} {
                        dict set nets $output_net 1
                        lappend pending $output_net
                    }
                }
            } elseif {[base_pin $pin] in {CLK clk0 clk1 SCD SCE} || [string match *sdlclkp* $master]} {
                return ""
            } else {
                lappend sinks [list [expr {[is_register $master] ? "register" : "macro"}] $name $pin]
            }
        }
    }
    return [list $gates $nets [lsort -unique $sinks]]
}

# a base net's value with one net of its fan-in forced
proc forced {net cut value} {
    upvar #0 forced_memo memo
    global forced_nets base_drivers base_instances arguments_of
    if {$net eq $cut} {
        return $value
    }
    if {![dict exists $forced_nets $net]} {
        return [signature base $net]
    }
    if {[info exists memo($net)]} {
        return $memo($net)
    }
    lassign [dict get $base_drivers $net] driver pin
    lassign [dict get $base_instances $driver] master pins
    set values {}
    foreach argument [dict get $arguments_of $master/$pin] {
        lappend values [forced [dict get $pins $argument] $cut $value]
    }
    set memo($net) [function::$master/$pin {*}$values]
    return $memo($net)
}

proc sink_net {sink} {
    lassign $sink kind name pin
    if {$kind eq "port"} {
        return $name
    }
    return [dict get [lindex [dict get $::base_instances $name] 1] $pin]
}

# nets of a cone up to some depth, in one of the netlists
proc cone_nets {side net depth} {
    set drivers [dict get $::netlists($side) drivers]
    set found [dict create]
    set level [list $net]
    for {set step 0} {$step <= $depth && [llength $level]} {incr step} {
        set next {}
        foreach current $level {
            if {[dict exists $found $current] || ![dict exists $drivers $current]} continue
            lassign [dict get $drivers $current] driver
            lassign [dict get $::netlists($side) instances $driver] master pins
            if {![is_gate $master]} continue
            dict set found $current $step
            dict for {pin input} $pins {
                if {[base_pin $pin] ni $::output_pins} {
                    lappend next $input
                }
            }
        }
        set level $next
    }
    return $found
}

# base name of each changed sink, and the candidate nets behind them
set changed_base [dict create]
set candidates [dict create]
foreach sink $sinks {
    lassign $sink name pin net
    if {[dict exists $plain $name/$pin]} continue
    set base_name [dict get $base_registers [stripped $name]]
    dict set changed_base $base_name/$pin $sink
    dict for {candidate depth} [cone_nets base [sink_net [list register $base_name $pin]] $eco(rectify_depth)] {
        dict set candidates $candidate 1
    }
}

set options {}
array set rejected {large 0 fixed 0 none 0 dearer 0}
foreach candidate [dict keys $candidates] {
    set reach [forward $candidate]
    if {$reach eq ""} {
        incr rejected(large)
        continue
    }
    lassign $reach gates nets reached
    set cover {}
    set feasible 1
    foreach sink $reached {
        lassign $sink kind name pin
        if {$kind eq "register" && [dict exists $changed_base $name/$pin]} {
            lappend cover $sink
        }
        if {$kind eq "register" && [dict exists $revb_registers [stripped $name]]
            && [dict exists $plain [dict get $revb_registers [stripped $name]]/$pin]} {
            set feasible 0
        }
    }
    if {![llength $cover] || !$feasible} continue
    set forced_nets [dict remove $nets $candidate]
    set ok(0) $mask
    set ok(1) $mask
    foreach sink $reached {
        set goal [target {*}$sink]
        if {$goal eq ""} {
            set feasible 0
            break
        }
        foreach level {0 1} {
            array unset forced_memo
            set value [forced [sink_net $sink] $candidate [expr {$level ? $mask : 0}]]
            set ok($level) [expr {$ok($level) & ~($value ^ $goal) & $mask}]
        }
    }
    if {!$feasible || ($ok(0) | $ok(1)) != $mask} {
        incr rejected(fixed)
        continue
    }
    set care [expr {$ok(0) ^ $ok(1)}]
    set wanted [expr {$ok(1) & $care}]
    if {$care == 0} continue

    # A net of a kept tie cell moves to another pin of that cell or stays.
    # Driving it from logic would cut the tie off, and the sweep would then
    # remove it.
    set tie ""
    if {[dict exists $base_drivers $candidate]} {
        set tie [base_tie [lindex [dict get $base_drivers $candidate] 0]]
    }

    # the cheapest revision-B net that gives the wanted values
    set best ""
    set copy_cost 0
    foreach sink $cover {
        set revb_net [lindex [dict get $changed_base [lindex $sink 1]/[lindex $sink 2]] 2]
        set copy_cost [expr {$copy_cost + [cost $revb_net]}]
        dict for {option depth} [cone_nets revb $revb_net $eco(rectify_depth)] {
            if {$tie ne "" && [lindex [dict get $drivers $option] 0] ne $tie} continue
            set value [signature revb $option]
            if {($value & $care) == $wanted} {
                set invert 0
            } elseif {(~$value & $care) == $wanted} {
                set invert 1
            } else {
                continue
            }
            set price [expr {[cost $option] + $invert}]
            if {$best eq "" || $price < [lindex $best 2]} {
                set best [list $option $invert $price]
            }
        }
    }
    if {$best eq ""} {
        incr rejected(none)
        continue
    }
    if {$tie eq "" && [lindex $best 2] >= $copy_cost} {
        incr rejected(dearer)
        continue
    }
    lappend options [list $candidate {*}$best $cover $nets [expr {double([lindex $best 2]) / [llength $cover]}]]
}

# greedy choice, cheapest per covered sink first, cones apart
set drives {}
set covered [dict create]
foreach option [lsort -real -index 6 $options] {
    lassign $option candidate revb_net invert price cover nets
    set clash 0
    foreach sink $cover {
        if {[dict exists $covered [lindex $sink 1]/[lindex $sink 2]]} {
            set clash 1
        }
    }
    foreach net [dict keys $nets] {
        if {[dict exists $forbidden $net]} {
            set clash 1
        }
    }
    if {$clash} continue
    foreach sink $cover {
        dict set covered [lindex $sink 1]/[lindex $sink 2] 1
    }
    set forbidden [dict merge $forbidden $nets]
    lappend drives [list $candidate $revb_net $invert]
}
puts "eco cones: [dict size $candidates] nets of the base looked at, [llength $options] could take a new driver,\
    [llength $drives] do, covering [dict size $covered] changed pins; left out: $rejected(large) with a large\
    fan-out, $rejected(fixed) unable to fix what they reach, $rejected(none) with no net to drive them,\
    $rejected(dearer) dearer than copies"

# A new register whose data pin takes a choice between a new value and
# its own output becomes an enable flop, whose scan twin holds the choice:
# the patch then needs no gate for it. The proof below checks each one.
# Registers named in eco(plain_registers) launch late paths and keep the
# faster plain flop with its choice gate.
set revb_loads [dict get $revb loads]
set enabled 0
set kept_plain 0
foreach name $new_registers {
    lassign [dict get $instances $name] master pins
    if {![regexp {__dfxtp_\d+$} $master] || ![dict exists $pins D] || ![dict exists $pins Q]} continue
    set plain_flop 0
    foreach pattern $eco(plain_registers) {
        if {[string match $pattern $name]} {
            set plain_flop 1
        }
    }
    if {$plain_flop} {
        incr kept_plain
        continue
    }
    set data [dict get $pins D]
    set held [dict get $pins Q]
    if {![dict exists $drivers $data] || [llength [dict get $revb_loads $data]] != 1} continue
    set choices {}
    set level [list $data]
    for {set depth 0} {$depth < $eco(enable_depth) && [llength $level]} {incr depth} {
        set next {}
        foreach net $level {
            if {![dict exists $drivers $net]} continue
            lassign [dict get $drivers $net] gate
            lassign [dict get $instances $gate] gate_master gate_pins
            if {![is_gate $gate_master]} continue
            dict for {pin input} $gate_pins {
                if {[base_pin $pin] ni $output_pins && $input ne $held && $input ni $choices} {
                    lappend choices $input
                    lappend next $input
                }
            }
        }
        set level $next
    }
    set target [signature revb $data]
    set kept [signature revb $held]
    set found ""
    foreach select $choices {
        set select_value [signature revb $select]
        if {$select_value == 0 || $select_value == $mask} continue
        foreach value $choices {
            if {$value eq $select} continue
            set choice [expr {(($select_value & [signature revb $value]) | (~$select_value & $kept)) & $mask}]
            if {$choice == $target} {
                set found [list $value $select]
                break
            }
        }
        if {$found ne ""} break
    }
    if {$found eq ""} continue
    lassign $found value select
    dict set instances $name [list sky130_fd_sc_hd__edfxtp_1 [dict create CLK [dict get $pins CLK] D $value DE $select Q $held]]
    incr enabled
}
puts "eco cones: $enabled new registers take an enable flop, $kept_plain kept plain"
if {[llength $eco(plain_registers)] && $kept_plain == 0} {
    error "eco cones: no new register matches eco(plain_registers)"
}

# Build: whole cones first for the points that must have them, then the
# new drivers, the other changed pins and the new registers.
foreach sink $sinks {
    lassign $sink name pin net
    if {[dict exists $plain $name/$pin]} {
        build $net 0
    }
}
foreach name $new_registers {
    dict for {pin net} [lindex [dict get $instances $name] 1] {
        if {[dict exists $plain $name/$pin]} {
            build $net 0
        }
    }
}
foreach drive $drives {
    build [lindex $drive 1] 1
}
set rewired {}
foreach sink $sinks {
    lassign $sink name pin net
    set base_name [dict get $base_registers [stripped $name]]
    if {[dict exists $covered $base_name/$pin]} continue
    build $net [expr {![dict exists $plain $name/$pin]}]
    lappend rewired $sink
}
foreach name $new_registers {
    dict for {pin net} [lindex [dict get $instances $name] 1] {
        if {$pin ni {CLK Q Q_N}} {
            build $net [expr {![dict exists $plain $name/$pin]}]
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
puts $channel [list set patch(sinks) $rewired]
puts $channel [list set patch(drives) $drives]
close $channel

# The base netlist with the patch applied. A new driver comes through a
# buffer or an inverter here, which the layout does without.
proc spell {net} {
    global spelling
    if {[dict exists $spelling $net]} {
        set spelled [string trim [dict get $spelling $net]]
        return [expr {[string index $spelled 0] eq "\\" ? "$spelled " : $spelled}]
    }
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $net]} {
        return $net
    }
    return "\\$net "
}
proc patched_net {net} {
    global leaves base_instances base_registers
    if {![dict exists $leaves $net]} {
        return eco$net
    }
    lassign [dict get $leaves $net] kind name pin
    switch $kind {
        port - net {
            return $name
        }
        macro {
            return [dict get [lindex [dict get $base_instances $name] 1] $pin]
        }
        register - input {
            if {![dict exists $base_instances $name]} {
                set name [dict get $base_registers [stripped $name]]
            }
            return [dict get [lindex [dict get $base_instances $name] 1] $pin]
        }
    }
}
set patched $base_instances
foreach pair $renames {
    lassign $pair old new
    dict set patched $new [dict get $patched $old]
    dict unset patched $old
}
set count 0
foreach drive $drives {
    lassign $drive net revb_net invert
    lassign [dict get $base_drivers $net] driver pin
    lassign [dict get $patched $driver] master pins
    dict set patched $driver [list $master [dict replace $pins $pin eco_cut_$count]]
    set cell [expr {$invert ? "sky130_fd_sc_hd__inv_1" : "sky130_fd_sc_hd__buf_1"}]
    set output [expr {$invert ? "Y" : "X"}]
    dict set patched eco_drive_$count [list $cell [dict create A [patched_net $revb_net] $output $net]]
    incr count
}
foreach sink $rewired {
    lassign $sink name pin net
    lassign [dict get $patched $name] master pins
    dict set patched $name [list $master [dict replace $pins $pin [patched_net $net]]]
}
# a new register's clock in the layout: the port, or the clock gate's output
proc patched_clock {net} {
    lassign [clock_root $net] kind name
    if {$kind eq "port"} {
        return $name
    }
    return [dict get [lindex [dict get $::base_instances $name] 1] GCLK]
}
foreach name [concat [dict keys $cells] $new_registers] {
    lassign [dict get $instances $name] master pins
    set mapped [dict create]
    dict for {pin net} $pins {
        dict set mapped $pin [expr {$pin eq "CLK" ? [patched_clock $net] : [patched_net $net]}]
    }
    dict set patched [expr {$name in $new_registers ? $name : "eco$name"}] [list $master $mapped]
}

set channel [open $patched_file w]
puts -nonewline $channel [dict get $base header]
set wires [dict create]
dict for {name record} $patched {
    dict for {pin net} [lindex $record 1] {
        set spelled [spell $net]
        if {[string index $spelled 0] eq "\\" || ![string match {*\[*} $spelled]} {
            dict set wires $spelled 1
        }
    }
}
set ports [concat [dict get $base inputs] [dict get $base outputs]]
foreach wire [dict keys $wires] {
    if {$wire ni $ports} {
        puts $channel "  wire $wire;"
    }
}
dict for {name record} $patched {
    lassign $record master pins
    set buses [dict create]
    dict for {pin net} $pins {
        if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
            dict set buses $bus $bit [spell $net]
        } else {
            dict set buses $pin "" [spell $net]
        }
    }
    set connections {}
    dict for {bus bits} $buses {
        if {[dict exists $bits ""]} {
            lappend connections "    .$bus\([dict get $bits {}])"
        } else {
            set items {}
            foreach bit [lsort -integer -decreasing [dict keys $bits]] {
                lappend items [dict get $bits $bit]
            }
            lappend connections "    .$bus\(\{ [join $items {, }] \})"
        }
    }
    puts $channel "  $master [spell $name] (\n[join $connections ",\n"]\n  );"
}
puts $channel "endmodule"
close $channel

puts "eco cones: [llength $rewired] changed pins rewired, [llength $drives] base nets driven anew,\
    [llength $new_registers] new registers, [dict size $cells] gates, [dict size $leaves] leaf nets,\
    [llength $renames] renamed, [llength $removed] removed"
