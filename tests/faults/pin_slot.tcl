# deliberate test bug: the miss pin nearest clk moved into the clock pin's keep-out, still within a
# micron of its own span
source flow/config.tcl
read_db build/flow/3_place.odb
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

proc pin_box {bterm} {
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

proc centre {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set clock [centre [pin_box [$block findBTerm clk]]]
set nearest ""
foreach bterm [$block getBTerms] {
  if {![string match miss_* [$bterm getName]]} continue
  set distance [expr {abs([centre [pin_box $bterm]] - $clock)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $bterm
    set best $distance
  }
}

set box [pin_box $nearest]
set before [centre $box]
set layer [$box getTechLayer]
set half [expr {[$box getDX] / 2}]
set target [expr {$clock + round(($floorplan(clock_keepout) - 0.5) * $um)}]
set pin [lindex [$nearest getBPins] 0]
set bottom [$box yMin]
set top [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$target - $half}] $bottom [expr {$target + $half}] $top
puts [format "pin_slot: %s moved from %.3f to %.3f um, clk at %.3f um" [$nearest getName] \
  [expr {$before / $um}] [expr {$target / $um}] [expr {$clock / $um}]]
write_db build/flow/3_place.odb
