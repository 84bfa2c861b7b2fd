# deliberate test bug: one input of one spare gate taken off its tie and left floating
set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "build/flow2/6_final.odb"}]
read_db $database
set block [ord::get_db_block]

set inst [$block findInst spare_0_nand2_1]
if {$inst eq "NULL"} {
  error "spare_input_open: no spare_0_nand2_1 in $database"
}
$inst setDoNotTouch 0
[$inst findITerm A] disconnect
$inst setDoNotTouch 1
puts "spare_input_open: A of spare_0_nand2_1 left floating"
write_db $database
