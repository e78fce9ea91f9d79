# Gate edits of a metal-only change, on the routed database: ECO_FROM, ECO_EDITS, ECO_STAGE

source [file dirname [info script]]/common.tcl
read_views
read_db $::env(ECO_FROM)
read_constraints 1
set block [ord::get_db_block]

set changed [dict create]
set taken {}

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "metal edit: no instance $name"
    }
    return $inst
}

# A spare is taken before any of its pins moves: dont_touch would refuse
# the edit, and it is set again on every gate at the end.
proc take {name} {
    global taken
    if {![string match spare_* $name]} {
        error "metal edit: $name is not a spare"
    }
    if {$name in $taken} {
        error "metal edit: $name is taken twice"
    }
    set inst [instance $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend ::tie_nets $net
        }
    }
    lappend taken $name
}
set tie_nets {}

proc pin_of {name pin} {
    global taken
    set inst [instance $name]
    if {[$inst isDoNotTouch]} {
        error "metal edit: $name is dont_touch and was not taken"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal edit: $name has no pin $pin"
    }
    return $iterm
}

proc disconnect {name pin} {
    global changed
    set iterm [pin_of $name $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict set changed [$net getName] 1
        $iterm disconnect
    }
}

proc net_of {name pin} {
    set net [[pin_of $name $pin] getNet]
    if {$net eq "NULL"} {
        error "metal edit: $name/$pin is on no net"
    }
    return [$net getName]
}

# A net that does not exist yet is made under the change's own name.
proc connect {name pin net_name} {
    global changed
    disconnect $name $pin
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match revc_* $net_name]} {
            error "metal edit: no net $net_name, and new nets are named revc_*"
        }
        set net [odb::dbNet_create $block $net_name]
    }
    if {[$net isDoNotTouch] && [string match spare_* $net_name]} {
        $net setDoNotTouch 0
        lappend ::tie_nets $net
    }
    [pin_of $name $pin] connect $net
    dict set changed $net_name 1
}

# A taken spare flop stands for a register of the new netlist, whose name
# the proof gives it.
set registers {}
proc register {name register_name} {
    global registers taken
    if {$name ni $taken || ![[[instance $name] getMaster] isSequential]} {
        error "metal edit: $name is not a taken spare flop"
    }
    lappend registers [list $name $register_name]
}

source $::env(ECO_EDITS)

foreach name $taken {
    set inst [instance $name]
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# The changed nets lose their wires and are routed again alone.
foreach net_name [lsort [dict keys $changed]] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "metal edit: net $net_name is gone"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal edit: [llength $taken] spares taken, [dict size $changed] nets to route again"

set channel [open $build/${::env(ECO_STAGE)}_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
set channel [open $build/${::env(ECO_STAGE)}_spares.txt w]
puts $channel [join [lsort $taken] "\n"]
close $channel
set channel [open $build/${::env(ECO_STAGE)}_registers.txt w]
foreach pair $registers {
    puts $channel $pair
}
close $channel

save_stage $::env(ECO_STAGE)
