# Clock insertion delay and skew at the port registers and SRAM clock pins, one mode and corner: DEF, VIEWS, SDC, MODE, CORNER, LIBERTY, RULES, SPEF

set mode $::env(MODE)
set corner $::env(CORNER)

# A clock-path slew limit would need its own measurement at every pin of
# the tree, which this script does not make.
set channel [open $::env(SDC) r]
set constraints [read $channel]
close $channel
if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $constraints]} {
    puts "CLOCK REPORT FAIL $mode $corner: the constraints limit clock-path slew, which is not measured here"
    exit 1
}

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEWS)/*.lef] {
    read_lef $lef
}
read_liberty $::env(LIBERTY)
foreach lib [glob $::env(VIEWS)/*.lib] {
    read_liberty $lib
}
read_def $::env(DEF)

# constraints behind the tree, parasitics of this corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# Insertion delay is taken midway between the early and late arrival, as
# the port budgets count it.
proc insertion {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e9} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# edge-triggered registers by instance, with their clock
array set clock_pin_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clock_pin_of([get_full_name [get_property $pin instance]]) $pin
}

# data ports, clocks left out
set data_inputs {}
foreach port [all_inputs] {
    if {![get_property $port is_clock]} {
        lappend data_inputs $port
    }
}

# registers at the far end of a timed path from an input port, or at the
# start of one to an output port
array set port_register {}
proc mark {pin} {
    global clock_pin_of port_register
    if {[get_property $pin is_port]} {
        return
    }
    set name [get_full_name [get_property $pin instance]]
    if {[info exists clock_pin_of($name)]} {
        set port_register($name) 1
    }
}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    mark [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    mark [get_property $path startpoint]
}

set failures 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]

    # every register of the clock, and those on port paths
    set all {}
    set ports {}
    foreach {name pin} [array get clock_pin_of] {
        if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock_name] < 0} continue
        set delay [insertion $pin]
        if {$delay eq ""} {
            puts "FAIL $mode $corner $clock_name: no clock arrival at [get_full_name $pin]"
            incr failures
            continue
        }
        lappend all $delay
        if {[info exists port_register($name)]} {
            lappend ports [list $delay $name]
        }
    }
    if {![llength $ports]} {
        puts "FAIL $mode $corner $clock_name: no port register found"
        incr failures
        continue
    }
    set register_mean [mean $all]
    set delays [lsort -real -index 0 $ports]
    set port_mean [mean [lmap item $delays {lindex $item 0}]]
    set first [lindex $delays 0]
    set last [lindex $delays end]
    set sorted [lsort -real $all]
    puts [format "%-4s %-13s %-7s registers      %5d  insertion %.3f ns, %.3f to %.3f" \
        $mode $corner $clock_name [llength $all] $register_mean [lindex $sorted 0] [lindex $sorted end]]
    puts [format "%-4s %-13s %-7s port registers %5d  insertion %.3f ns, %.3f to %.3f, skew %.3f ns (%s to %s)" \
        $mode $corner $clock_name [llength $ports] $port_mean [lindex $first 0] [lindex $last 0] \
        [expr {[lindex $last 0] - [lindex $first 0]}] [lindex $first 1] [lindex $last 1]]

    # SRAM clock pins against the registers' mean
    foreach pin [get_pins -hierarchical */clk*] {
        set instance [get_property $pin instance]
        if {![string match sky130_sram_* [get_name [get_property $instance liberty_cell]]]} continue
        if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock_name] < 0} continue
        set delay [insertion $pin]
        if {$delay eq ""} {
            puts "FAIL $mode $corner $clock_name: no clock arrival at [get_full_name $pin]"
            incr failures
            continue
        }
        puts [format "%-4s %-13s %-7s SRAM pin  %-28s insertion %.3f ns, %+.3f ns from the registers' mean" \
            $mode $corner $clock_name [get_full_name $pin] $delay [expr {$delay - $register_mean}]]
    }
}

if {$failures} {
    puts "CLOCK REPORT FAIL $mode $corner: $failures figures could not be measured"
    exit 1
}
puts "CLOCK REPORT DONE $mode $corner"
