# deliberate test bug: every leaf buffer of the core tree swapped to a BUFx2
set database [expr {[info exists ::env(CLOCK_SLEW_FAULT_DB)] ? $::env(CLOCK_SLEW_FAULT_DB) : "build/flow2/6_final.odb"}]
read_db $database
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_leaf_*_clk [$inst getName]]} continue
  $inst swapMaster $weak
  incr swapped
}
puts "clock_slew: $swapped leaf buffers swapped to [$weak getName]"
write_db $database
