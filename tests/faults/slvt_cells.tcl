# deliberate test bug: every second logic cell that has an SLVT twin swapped to the twin
source flow/config.tcl
read_db build/flow/6_final.odb
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]

set candidates 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} continue
  if {$candidates % 2 == 0} {
    $inst swapMaster $twin
    incr swapped
  }
  incr candidates
}
puts "slvt_cells: $swapped of $candidates cells with an SLVT twin swapped"
write_db build/flow/6_final.odb
