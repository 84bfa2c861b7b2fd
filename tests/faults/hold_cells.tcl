# deliberate test bug: 3,001 buffers named as hold repair names them, each in front of a register's data input
set database [expr {[info exists ::env(HOLD_FAULT_DB)] ? $::env(HOLD_FAULT_DB) : "build/flow/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# numbers above every existing hold cell
set next 0
foreach inst [$block getInsts] {
  if {[regexp {(?:^|/)hold([0-9]+)$} [$inst getName] -> number] && $number >= $next} {
    set next [expr {$number + 1}]
  }
}

set added 0
foreach inst [$block getInsts] {
  if {$added == 3001} break
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  set cell [odb::dbInst_create $block $buffer hold$next]
  set output [odb::dbNet_create $block net_hold$next]
  [$cell findITerm A] connect [$data getNet]
  $data disconnect
  $data connect $output
  [$cell findITerm Y] connect $output
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr next
  incr added
}
puts "hold_cells: $added buffers named hold<N> in front of register data inputs"
write_db $database
