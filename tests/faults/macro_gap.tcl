# deliberate test bug: H2 pushed against H1, as if the floorplan left no gap between them
source flow/config.tcl
read_db build/flow/3_place.odb
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

proc find_macro {role} {
  global floorplan block
  lassign [dict get $floorplan(macros) $role] master pattern
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "macro_gap: no macro $role"
}

set fixed [find_macro H1]
set moved [find_macro H2]
set before [[$moved getBBox] xMin]
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation [[$fixed getBBox] xMax] [[$moved getBBox] yMin]
$moved setPlacementStatus $status
puts [format "macro_gap: %s moved from %.3f to %.3f um, against %s" [$moved getName] \
  [expr {$before / $um}] [expr {[[$moved getBBox] xMin] / $um}] [$fixed getName]]
write_db build/flow/3_place.odb
