# Faults for the spare check: one spare gone, one input untied, one output
# driving a net, one spare flop off the clock, one on a gated leaf and one
# gate moved by a site

set faulty [ord::get_db_block]
odb::dbInst_destroy [$faulty findInst spare_2_mux2]
[[$faulty findInst spare_3_nor2] findITerm B] disconnect

set stray [odb::dbNet_create $faulty spare_fault_net]
[[$faulty findInst spare_4_inv_0] findITerm Y] connect $stray
[[$faulty findInst spare_4_inv_1] findITerm A] disconnect
[[$faulty findInst spare_4_inv_1] findITerm A] connect $stray

[[$faulty findInst spare_5_flop_1] findITerm CLK] disconnect

# down the fine array's gated branch to a leaf net
set gated_leaf [[[$faulty findInst u_fine_array.u_array_gate.u_gate] findITerm GCLK] getNet]
for {set depth 0} {$depth < 32} {incr depth} {
    set next ""
    foreach iterm [$gated_leaf getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [string match *clk*buf* $master]} {
            set next [[[$iterm getInst] findITerm X] getNet]
            break
        }
    }
    if {$next eq ""} break
    set gated_leaf $next
}
[[$faulty findInst spare_7_flop_0] findITerm CLK] disconnect
[[$faulty findInst spare_7_flop_0] findITerm CLK] connect $gated_leaf

set buffer [$faulty findInst spare_6_buf]
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + 460}] $y
