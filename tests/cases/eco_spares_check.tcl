# Spare cells after the ECO on the base of tests/cases/eco_spares.tcl

source flow/common.tcl
read_views
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set failures 0
foreach {name held} {spare_1_buf 0 held_buf 1 spare_0_tie 1 spare_0_nand2 1} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "FAIL $name was removed"
        incr failures
    } elseif {$held && ![$inst isDoNotTouch]} {
        puts "FAIL $name lost dont_touch"
        incr failures
    } else {
        puts "PASS $name kept"
    }
}
if {$failures} {
    puts "ECO SPARES FAIL"
    exit 1
}
puts "ECO SPARES PASS"
