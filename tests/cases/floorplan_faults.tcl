# Faults for the floorplan check: a mirrored map SRAM, a stream pin
# on the west edge, a chain cut at one flop, a narrower die, a spare gone
# and a spare untied; the make rule adds a netlist grown past the starting
# utilization

set faulty [ord::get_db_block]
set sram [$faulty findInst u_fine_map_1.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient MY

set die [$faulty getDieArea]
place_pin -pin_name map_valid -layer met3 -location [list 0 [expr {[$die yMax] / 2000.0}]] -force_to_die_boundary

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$faulty getInsts]] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        [$inst findITerm SCD] disconnect
        puts "fault case: chain cut at [$inst getName]"
        break
    }
}

# A die 10 um narrower than the fixed outline
set outline [$faulty getDieArea]
$faulty setDieArea [odb::new_Rect [$outline xMin] [$outline yMin] [expr {[$outline xMax] - 10000}] [$outline yMax]]

# One spare gone and one spare input cut from its tie cell
set gone [$faulty findInst spare_0_nand2]
odb::dbInst_destroy $gone
[[$faulty findInst spare_1_xor2] findITerm A] disconnect
