# deliberate test bug: four delay cells between the clk port and the root of the core clock tree
read_db build/flow/6_final.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

set port [$block findBTerm clk]
set root [$port getNet]
set untouchable [$root isDoNotTouch]
$root setDoNotTouch 0
set box [[lindex [$port getBPins] 0] getBBox]
set x [$box xMin]
set y [expr {[[$block getCoreArea] yMax] - 4 * [$master getHeight]}]
set net [odb::dbNet_create $block clk_delay_0]
$net setSigType CLOCK
$port connect $net
for {set stage 0} {$stage < 4} {incr stage} {
  set inst [odb::dbInst_create $block $master clk_delay_$stage]
  [$inst findITerm A] connect $net
  if {$stage < 3} {
    set net [odb::dbNet_create $block clk_delay_[expr {$stage + 1}]]
    $net setSigType CLOCK
  } else {
    set net $root
  }
  [$inst findITerm Y] connect $net
  $inst setLocation $x [expr {$y + $stage * [$master getHeight]}]
  $inst setPlacementStatus PLACED
}
$root setDoNotTouch $untouchable
puts "clock_delay: four [$master getName] cells between clk and [$root getName]"
write_db build/flow/6_final.odb
