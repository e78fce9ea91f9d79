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

set buffer [$faulty findInst spare_6_buf]
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + 460}] $y

set gate ""
foreach inst [$faulty getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        set gate $inst
        break
    }
}
set flop_clock [[$faulty findInst spare_7_flop_0] findITerm CLK]
$flop_clock disconnect
$flop_clock connect [[$gate findITerm GCLK] getNet]
