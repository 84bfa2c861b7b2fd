# deliberate test bug: the first spare clock gate opened in functional mode, its enable moved to
# the tie-high beside it
set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "build/flow2/6_final.odb"}]
read_db $database
set block [ord::get_db_block]

set gate [$block findInst spare_gate_0]
set high [$block findInst spare_gate_0_tie_high]
if {$gate eq "NULL" || $high eq "NULL"} {
  error "spare_gate_open: no spare_gate_0 with its tie-high in $database"
}
$high setDoNotTouch 0
set net [[$high findITerm H] getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block spare_gate_0_high]
  [$high findITerm H] connect $net
}
[$gate findITerm ENA] disconnect
[$gate findITerm ENA] connect $net
$high setDoNotTouch 1
puts "spare_gate_open: ENA of spare_gate_0 moved to [$net getName]"
write_db $database
