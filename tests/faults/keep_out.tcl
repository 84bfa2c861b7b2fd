# deliberate test bug: the logic cell nearest the west halo of H1 moved one micron into it
source flow/config.tcl
read_db build/flow/3_place.odb
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

lassign [dict get $floorplan(macros) H1] master pattern
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
    set macro $inst
  }
}
set box [$macro getBBox]
set edge [expr {[$box xMin] - round($floorplan(halo) * $um)}]

set nearest ""
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} continue
  set cell_box [$inst getBBox]
  if {[$cell_box yMin] < [$box yMin] || [$cell_box yMax] > [$box yMax] || [$cell_box xMax] > $edge} continue
  if {$nearest eq "" || [$cell_box xMax] > [[$nearest getBBox] xMax]} {
    set nearest $inst
  }
}

set cell_box [$nearest getBBox]
set before [$cell_box xMin]
$nearest setLocation [expr {$edge + round(1.0 * $um) - [$cell_box getDX]}] [$cell_box yMin]
puts [format "keep_out: %s moved from %.3f to %.3f um, halo of %s from %.3f um" [$nearest getName] \
  [expr {$before / $um}] [expr {[[$nearest getBBox] xMin] / $um}] [$macro getName] [expr {$edge / $um}]]
write_db build/flow/3_place.odb
