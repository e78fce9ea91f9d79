# Revision C in spare cells: gate edits on revision B's routed layout
#
# Every net that the change reuses is found from a register, a port or a
# revision tie cell of the RTL, and every spare by query, since another
# synthesis renames the rest. Unused inputs of a taken spare stay on its
# cluster's tie-low net, so an o21ai with A2 low is a NAND and an a21oi
# with both A pins on one net a NOR.

# registers of the RTL
set status4 [find_register {u_regfile.irq_status[4]}]
set enable4 [find_register {u_regfile.irq_enable[4]}]
set irq [find_register u_regfile.irq]
set hrdata4 [find_register {u_regfile.ahb_hrdata[4]}]
set hrdata5 [find_register {u_regfile.ahb_hrdata[5]}]
set write_phase [net_of [find_register u_regfile.write_phase] Q]
set valid_register [find_register u_peak_tracker.result_valid]
set result_registers [list $valid_register]
set valid [net_of $valid_register Q]
foreach bit {0 1 2 3 4} {
    set register [find_register "u_peak_tracker.result_delay\[$bit\]"]
    lappend result_registers $register
    set d$bit [net_of $register Q]
}

# revision B's decodes, write enable and clear strobe
set enable_decode [found "IRQ_ENABLE read decode" [read_partner $enable4 $hrdata4]]
set status_decode [found "IRQ_STATUS read decode" [read_partner $status4 $hrdata4]]
lassign [find_select $enable4] enable_write write_level
found "IRQ_ENABLE write enable" $enable_write
expect_and $enable_write [list $enable_decode $write_phase] "IRQ_ENABLE write enable" $write_level
# The five bits share one clear strobe, but synthesis can merge it into a
# bit's own gates (bit 4 of r88's base takes the decode, the write phase
# and its data in one o31ai), so it is taken from the first bit that keeps
# it as a net.
set status_clear ""
foreach bit {4 3 2 1 0} {
    set register [find_register "u_regfile.irq_status\[$bit\]"]
    if {![catch {port_partner $register "ahb_hwdata\[$bit\]"} net_name]} {
        set status_clear $net_name
        break
    }
    puts "metal query: no clear strobe in front of irq_status\[$bit\]: $net_name"
}
if {$status_clear eq ""} {
    error "metal edit: no bit of IRQ_STATUS keeps its clear strobe as a net"
}
found "IRQ_STATUS clear strobe" $status_clear
expect_and $status_clear [list $status_decode $write_phase] "IRQ_STATUS clear strobe"
set irq_old [found "irq's register input" [net_of $irq D]]

# The reused nets that come from small gates that already drive several
# loads are carried to the spares. Driving the branch as well, the clear
# strobe and the enable read decode reached 0.96 and 0.91 ns of slew at ss
# (r51), and the write enable's nand2_1 0.84 ns with a branch of 86 um
# (r88). The decode's and2_1 still reached 0.83 ns with a spare buffer
# 25 um from its loads on r54's revision B (r56), and its loads moved to
# that buffer there; on r73's, moved loads left the two nets shorted beside
# the gate (r74), and routed anew whole, the decode's net reached 0.92 ns
# (r76). Each net now keeps its own wiring and takes its carrier by a
# branch (r81). The write enable's carrier 19 um off still left it at
# 0.92 ns, since the branch ran 115 um round the crowded cluster (r88), so
# its loads more than 10 um from the gate move to the carrier. A net that
# a buffer drives takes its branch itself.
proc branch_source {net_name new_name {loads keep}} {
    set master [[[[driver $net_name] getInst] getMaster] getName]
    if {[regexp {__(clk)?buf_\d+$} $master]} {
        puts "metal query: $net_name comes from a $master and takes its branch itself"
        return $net_name
    }
    carried $net_name $new_name $loads
}
set status_clear_carried [branch_source $status_clear revc_status_clear]
set enable_decode_carried [branch_source $enable_decode revc_enable_decode]
set enable_write_carried [branch_source $enable_write revc_enable_write move]
set registers_centre [centre [list $status4 $enable4 $irq]]

# New registers, on ungated clk leaves nearest the IRQ registers. Each
# flop keeps its own output for its chain; a strong spare buffer of the
# flop's own cluster carries it to the logic. With the flops of the
# cluster nearest the registers and the nearest free buffers, one buffer
# stood 103 um from its flop on r73's revision B, whose sdfrtp_1 then
# reached 0.76 ns of slew (r81); the cluster's inverters are the logic's
# (r82, r83).
lassign [spares {sdfrtp buf} {*}$registers_centre] status_flop status_buffer
lassign [spares {sdfrtp buf} {*}$registers_centre] enable_flop enable_buffer
register $status_flop [string map {{[4]} {[5]}} $status4]
register $enable_flop [string map {{[4]} {[5]}} $enable4]
# Each new flop takes its reset from the copy of the reset tree's root
# that runs nearest it below met4: on r68's revision B the net at the IRQ
# registers' own pins ran on met4, and on r88's a copy beside them reached
# 0.79 ns at ss with branches to flops 81 and 108 um away. A copy of the
# other polarity goes through a spare inverter beside its nearest pin.
set reset_pins [found "reset of the IRQ registers" [net_of $status4 RESET_B]]
lassign [tree_root $reset_pins] reset_root reset_root_inverted
found "root of the reset tree (inverted $reset_root_inverted)" $reset_root
proc reset_near {flop root root_inverted new_name} {
    lassign [centre [list $flop]] x y
    lassign [nearest_copy $root $x $y $root_inverted 12] reset copy_inverted
    found "reset copy for $flop (inverted $copy_inverted)" $reset
    if {$copy_inverted == $root_inverted} {
        return $reset
    }
    set tap [lindex [lsort -integer -index 0 [lmap iterm [[find_net $reset] getITerms] {
        list [distance [$iterm getInst] $x $y] {*}[[$iterm getInst] getLocation]
    }]] 0]
    set inverter [spare inv [lindex $tap 1] [lindex $tap 2]]
    connect $inverter A $reset
    connect $inverter Y $new_name
    return $new_name
}
connect $status_flop RESET_B [reset_near $status_flop $reset_root $reset_root_inverted revc_status_reset]
connect $enable_flop RESET_B [reset_near $enable_flop $reset_root $reset_root_inverted revc_enable_reset]

connect $status_buffer A [net_of $status_flop Q]
connect $status_buffer X revc_status5
connect $enable_buffer A [net_of $enable_flop Q]
connect $enable_buffer X revc_enable5
set status revc_status5
set enable revc_enable5

# EDGE in the cluster nearest the tracker's result registers, so each of
# them drives one short branch: result_valid and the pair at d = 0 or
# d = 22 (d0 and d3 low, d1 and d2 both equal to d4). The mux is an XNOR
# of d2 and d4 with d4 as its select, so that the weak result_delay[4]
# flop drives two spare pins, not three. The strong buffer drives EDGE
# across to the register file.
lassign [spares {inv mux2 xor2 nand2 nor2 a21oi o21ai inv buf} {*}[centre $result_registers]] \
    invert_d2 d24_equal d14_differ valid_equal_n valid_equal d03_low edge_n edge_near edge_buffer
connect $invert_d2 A $d2
connect $invert_d2 Y revc_d2_n
connect $d24_equal A0 revc_d2_n
connect $d24_equal A1 $d2
connect $d24_equal S $d4
connect $d24_equal X revc_d24_equal
connect $d14_differ A $d1
connect $d14_differ B $d4
connect $d14_differ X revc_d14_differ
connect $valid_equal_n A $valid
connect $valid_equal_n B revc_d24_equal
connect $valid_equal_n Y revc_valid_equal_n
connect $valid_equal A revc_valid_equal_n
connect $valid_equal B revc_d14_differ
connect $valid_equal Y revc_valid_equal
connect $d03_low A1 $d0
connect $d03_low A2 $d0
connect $d03_low B1 $d3
connect $d03_low Y revc_d03_low
connect $edge_n A1 revc_valid_equal
connect $edge_n B1 revc_d03_low
connect $edge_n Y revc_edge_n
connect $edge_near A revc_edge_n
connect $edge_near Y revc_edge_near
connect $edge_buffer A revc_edge_near
connect $edge_buffer X revc_edge

# ahb_hwdata[5] from the copy that runs nearest the IRQ registers with
# its wiring below met4
lassign [nearest_copy [port_net {ahb_hwdata[5]}] {*}$registers_centre 0] hwdata5 inverted
found "ahb_hwdata\[5\] copy (inverted $inverted)" $hwdata5
if {$inverted} {
    set tap [lindex [lsort -integer -index 0 [lmap iterm [[find_net $hwdata5] getITerms] {
        list [distance [$iterm getInst] {*}$registers_centre] {*}[[$iterm getInst] getLocation]
    }]] 0]
    set hwdata5_inverter [spare inv [lindex $tap 1] [lindex $tap 2]]
    connect $hwdata5_inverter A $hwdata5
    connect $hwdata5_inverter Y revc_hwdata5
    set hwdata5 revc_hwdata5
} else {
    # On r54's revision B the nearest copy below met4 was the port's own
    # input buffer, 862 um away, and the branch gave 2.8 ns of slew (r56).
    # The base now has a spare cluster beside the AHB ports, whose buffer
    # carries the long branch (r76).
    set hwdata5 [carried $hwdata5 revc_hwdata5 keep buffer]
}

# IRQ_STATUS[5]: set by EDGE, cleared by a write of 1, the event winning
lassign [spares {nand2 a21oi inv} {*}[centre [list $status4]]] clear5_n status5_next_n status5_next
connect $clear5_n A $status_clear_carried
connect $clear5_n B $hwdata5
connect $clear5_n Y revc_clear5_n
connect $status5_next_n A1 $status
connect $status5_next_n A2 revc_clear5_n
connect $status5_next_n B1 revc_edge
connect $status5_next_n Y revc_status5_next_n
connect $status5_next A revc_status5_next_n
connect $status5_next Y revc_status5_next
connect $status_flop D revc_status5_next

# IRQ_ENABLE[5]. The mux comes from a cluster other than the one that
# carries the enable decode: beside that carrier its pins left 79 shorts
# on r88's revision B.
set enable_carrier_cluster [cluster_of [driver_of $enable_decode_carried]]
set enable5_next [lindex [spares mux2 {*}[centre [list $enable4]] [list $enable_carrier_cluster]] 0]
# the mux's inputs swap where the write enable is active low
connect $enable5_next [expr {$write_level ? "A0" : "A1"}] $enable
connect $enable5_next [expr {$write_level ? "A1" : "A0"}] $hwdata5
connect $enable5_next S $enable_write_carried
connect $enable5_next X revc_enable5_next
connect $enable_flop D revc_enable5_next

# irq takes bit 5
lassign [spares {a21oi inv} {*}[centre [list $irq]]] irq_next_n irq_next
connect $irq_next_n A1 $status
connect $irq_next_n A2 $enable
connect $irq_next_n B1 $irq_old
connect $irq_next_n Y revc_irq_next_n
connect $irq_next A revc_irq_next_n
connect $irq_next Y revc_irq_next
connect $irq D revc_irq_next

# Read data bit 5 at its register's D: the old input ORed with the new
# terms while read_phase is high. Outside read_phase the old input holds
# the register, and in it bit 5 of every other address reads as before,
# since both decodes are low there. The cluster is chosen between the
# register and the gate that drives its old input, whose output slew
# grows with the branch to the spares.
set read_data_old [found "ahb_hrdata\[5\]'s register input" [net_of $hrdata5 D]]
lassign [centre [list $hrdata5 [driver_of $read_data_old]]] x y
lassign [spares {nand2 o21ai a21oi nor2 inv} $x $y] read_enable5_n read_status5_n read5 read_data_n read_data
lassign [nearest_copy [net_of [find_register u_regfile.read_phase] Q] $x $y 1] read_phase inverted
found "read_phase copy (inverted $inverted)" $read_phase
if {!$inverted} {
    # The inverter sits where the copy's wire is nearest the read term, so
    # the copy's own driver takes a short branch. Placed by the read term,
    # its branch gave the copy's buffer 0.99 ns of slew (r49).
    set tap [lindex [lsort -integer -index 0 [lmap iterm [[find_net $read_phase] getITerms] {
        list [distance [$iterm getInst] $x $y] {*}[[$iterm getInst] getLocation]
    }]] 0]
    set read_phase_inverter [spare inv [lindex $tap 1] [lindex $tap 2]]
    connect $read_phase_inverter A $read_phase
    connect $read_phase_inverter Y revc_read_phase_n
    set read_phase revc_read_phase_n
}
connect $read_enable5_n A $enable_decode_carried
connect $read_enable5_n B $enable
connect $read_enable5_n Y revc_read_enable5_n
connect $read_status5_n A1 $status_decode
connect $read_status5_n B1 $status
connect $read_status5_n Y revc_read_status5_n
connect $read5 A1 revc_read_enable5_n
connect $read5 A2 revc_read_status5_n
connect $read5 B1 $read_phase
connect $read5 Y revc_read5
connect $read_data_n A $read_data_old
connect $read_data_n B revc_read5
connect $read_data_n Y revc_read_data5_n
connect $read_data A revc_read_data5_n
connect $read_data Y revc_read_data5
connect $hrdata5 D revc_read_data5

# ID[15:8] to 0x0C at the revision tie cells: a bit that changes moves
# its net to the other output of its cell. Revision B's ECO removed the
# tie cell of a bit whose read term it fed from read_phase instead; such a
# bit is cleared by moving the term's decode input to the free low output
# of a tie cell that reads 1.
set revision 0x0C
set missing {}
set spare_low ""
set id_decode ""
foreach bit {0 1 2 3 4 5 6 7} {
    set tie u_regfile.u_revision.u_tie_$bit
    set wanted [expr {($revision >> $bit) & 1}]
    if {[[ord::get_db_block] findInst $tie] eq "NULL"} {
        lappend missing $bit
        continue
    }
    set used {}
    foreach pin {HI LO} {
        set net [[pin_of $tie $pin] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            lappend used $pin
        }
    }
    if {[llength $used] != 1} {
        error "metal edit: $tie drives [llength $used] nets, one expected"
    }
    set from [lindex $used 0]
    set to [expr {$from eq "HI" ? "LO" : "HI"}]
    if {($from eq "HI") != $wanted} {
        set net [net_of $tie $from]
        disconnect $tie $from
        connect $tie $to $net
        found "revision bit $bit moved to $to" $net
    } elseif {$wanted && $spare_low eq ""} {
        set spare_low [net_of $tie LO]
        foreach iterm [[find_net [net_of $tie HI]] getITerms] {
            if {![$iterm isOutputSignal]} {
                set id_decode [and_partner $iterm]
                break
            }
        }
    }
}
foreach bit $missing {
    if {[expr {($revision >> $bit) & 1}]} {
        error "metal edit: no tie cell for revision bit $bit, which must read 1"
    }
    if {$spare_low eq "" || $id_decode eq ""} {
        error "metal edit: no ID decode found from the revision tie cells"
    }
    found "ID read decode" $id_decode
    lassign [cone [net_of [find_register "u_regfile.ahb_hrdata\[[expr {8 + $bit}]\]"] D] 3] gates leaves
    set terms {}
    foreach iterm [[find_net $id_decode] getITerms] {
        set output [driver_of_inst [$iterm getInst]]
        if {![$iterm isOutputSignal] && $output ne "" && [dict exists $::cone_depth [name_of [$output getNet]]]} {
            lappend terms $iterm
        }
    }
    if {[llength $terms] != 1} {
        error "metal edit: [llength $terms] ID read terms of revision bit $bit, one expected"
    }
    set term [lindex $terms 0]
    connect [name_of [$term getInst]] [[$term getMTerm] getName] $spare_low
    found "revision bit $bit term cleared from" $spare_low
}
