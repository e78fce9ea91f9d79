# Points whose logic differs between two netlists, registers paired by
# name and scan_en held low: tclsh eco_points.tcl BASE.v REVB.v OUT_DIR LIBERTY...
#
# eqcheck compares every register input, port and macro pin with the
# registers as cut points, but reports at most 250 differing points a run.
# Each point found is held in both copies (a register's data to its own
# output, a clear off) and the check runs again until the copies are equal.

package require json

lassign $argv base_file revb_file out_dir
set libraries [lrange $argv 3 end]
set out_dir [file normalize $out_dir]
file delete -force $out_dir
file mkdir $out_dir/in
set base_file [file normalize $base_file]
set revb_file [file normalize $revb_file]

# netlist as lines, with each instance's master and line span
proc read_netlist {path} {
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    set instances [dict create]
    set index 0
    foreach line $lines {
        if {[regexp {^  (sky130_\w+) (\\\S+ |\S+) *\($} $line -> master name]} {
            set name [string trim $name]
            set first $index
        } elseif {[info exists first] && [string match {  );*} $line]} {
            dict set instances [string trimleft $name \\] [list $master $first $index]
            unset first
        }
        incr index
    }
    return [list $lines $instances]
}

proc is_register {master} {
    regexp {__(df|sdf|edf|sedf)\w+$} $master
}

proc stripped {name} {
    regsub {\$_\w+$} $name {} name
    return $name
}

proc escaped {name} {
    return "\\$name "
}

lassign [read_netlist $base_file] base_lines base_instances
lassign [read_netlist $revb_file] revb_lines revb_instances

# registers by name
set base_registers [dict create]
dict for {name record} $base_instances {
    if {[is_register [lindex $record 0]]} {
        dict set base_registers [stripped $name] $name
    }
}
set revb_registers [dict create]
dict for {name record} $revb_instances {
    if {[is_register [lindex $record 0]]} {
        dict set revb_registers [stripped $name] $name
    }
}

# A register whose suffix changed takes the new name in the base copy, and
# one on a single side gets a held stand-in on the other, so that every
# register pairs.
set extra_base {}
set extra_revb {}
set stand_in 0
proc stand_in_text {master name pins} {
    global stand_in
    set net eco_stand_in_$stand_in
    incr stand_in
    set text "  wire $net ;\n  $master [escaped $name] (\n    .CLK(clk),\n    .D($net),\n    .Q($net)"
    foreach pin $pins {
        append text ",\n    .$pin\(1'b1)"
    }
    return "$text\n  );"
}
proc control_pins {lines record} {
    lassign $record master first last
    set pins {}
    foreach line [lrange $lines $first $last] {
        if {[regexp {^\s+\.(RESET_B|SET_B)\(} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
dict for {key name} $revb_registers {
    if {[dict exists $base_registers $key]} {
        set old [dict get $base_registers $key]
        if {$old ne $name} {
            set record [dict get $base_instances $old]
            set first [lindex $record 1]
            lset base_lines $first [string map [list [escaped $old] [escaped $name]] [lindex $base_lines $first]]
            dict set base_instances $name $record
            dict unset base_instances $old
        }
    } else {
        set record [dict get $revb_instances $name]
        lappend extra_base [stand_in_text [lindex $record 0] $name [control_pins $revb_lines $record]]
    }
}
dict for {key name} $base_registers {
    if {![dict exists $revb_registers $key]} {
        set record [dict get $base_instances $name]
        lappend extra_revb [stand_in_text [lindex $record 0] $name [control_pins $base_lines $record]]
    }
}

# Hold one point in a copy: the register's data from its own output, or
# its clear or preset off.
proc hold {lines_name instances name kind} {
    upvar $lines_name lines
    if {![dict exists $instances $name]} {
        return 0
    }
    lassign [dict get $instances $name] master first last
    switch $kind {
        data {set pin D}
        clear {set pin RESET_B}
        preset {set pin SET_B}
        default {error "eco points: no way to hold point kind '$kind' of $name"}
    }
    set output ""
    for {set index $first} {$index <= $last} {incr index} {
        regexp {^\s+\.Q\((.*)\),?$} [lindex $lines $index] -> output
    }
    if {$pin eq "D" && $output eq ""} {
        error "eco points: $name has no output to hold its data with"
    }
    set value [expr {$pin eq "D" ? $output : "1'b1"}]
    for {set index $first} {$index <= $last} {incr index} {
        set line [lindex $lines $index]
        if {[regexp "^(\\s+\\.$pin\\().*(\\),?)\$" $line -> head tail]} {
            lset lines $index "$head$value$tail"
            return 1
        }
    }
    error "eco points: $name has no pin $pin"
}

proc write_copy {path lines extra} {
    set channel [open $path w]
    set text [join $lines "\n"]
    set end [string last "endmodule" $text]
    puts -nonewline $channel [string range $text 0 [expr {$end - 1}]]
    foreach block $extra {
        puts $channel $block
    }
    puts $channel [string range $text $end end]
    close $channel
}

foreach library $libraries {
    file copy -force $library $out_dir/in/
}
set names {}
foreach library $libraries {
    lappend names '[expr {[string match */sky130_fd_sc_hd__* $library] ? $library : "in/[file tail $library]"}]'
}
set job [open $out_dir/job.yaml w]
puts $job "input_paths: \['in/base.v', 'in/revb.v'\]"
puts $job "verilog_design1_top: 'ddmc'"
puts $job "verilog_design2_top: 'ddmc'"
puts $job "liberty_files: \[[join $names {, }]\]"
puts $job "mode: strict"
puts $job "clock: \['clk', 'smp_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "ignored_cells: \['sky130_fd_sc_hd__diode_2'\]"
puts $job "search: points"
puts $job "max_reported_differences: 100000"
puts $job "threads: 4"
puts $job "budget_wall_s: 900"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# compare, hold what differs, and compare again
# eqcheck refuses a path through a link, so it runs in the real folder.
cd $out_dir
set changed {}
set samples {}
for {set round 1} {$round <= 40} {incr round} {
    write_copy $out_dir/in/base.v $base_lines $extra_base
    write_copy $out_dir/in/revb.v $revb_lines $extra_revb
    set code 0
    if {[catch {exec eqcheck --config job.yaml > round_$round.log 2>@1}]} {
        set code [lindex $::errorCode end]
    }
    set channel [open report.json r]
    set report [json::json2dict [read $channel]]
    close $channel
    if {$code == 0 && [dict get $report verdict] eq "EQUIVALENT"} {
        puts "eco points: copies equal after round $round, [llength $changed] points differ"
        break
    }
    set diagnosis [dict get $report diagnosis]
    set failing [dict get $diagnosis failing]
    # Points left undecided in a round are decided in a later one: only
    # exit 0 ends the search.
    if {$code != 2 || ![llength $failing]} {
        puts stderr "eco points: round $round ended [dict get $report verdict]: [dict get $report why]"
        exit 1
    }
    foreach point $failing {
        set golden [dict get $point golden]
        if {![regexp {^(.*):(\w+)$} $golden -> name kind]} {
            puts stderr "eco points: unread point '$golden'"
            exit 1
        }
        hold base_lines $base_instances $name $kind
        hold revb_lines $revb_instances $name $kind
        lappend changed [list $name $kind]
        if {[dict exists $point leaves]} {
            lappend samples [dict get $point leaves]
        }
    }
    puts "eco points: round $round, [llength $failing] of [dict get $diagnosis failing_found] points differ"
}
if {$round > 40} {
    puts stderr "eco points: still not equal after 40 rounds"
    exit 1
}

# Each difference comes with the values of the registers and inputs that
# show it, one sample a line: register pins as INSTANCE:pin, inputs by name.
set channel [open $out_dir/samples.txt w]
foreach sample $samples {
    puts $channel [list $sample]
}
close $channel

set channel [open $out_dir/changed.txt w]
foreach point [lsort -unique $changed] {
    lassign $point name kind
    puts $channel "$name [dict get {data D clear RESET_B preset SET_B} $kind]"
}
close $channel
