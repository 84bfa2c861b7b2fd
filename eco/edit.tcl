source flow/config.tcl
source flow/settings/final.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $threads

read_db $::env(ECO_START)
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|DLL|DHL|TAPCELL|FILLER|DECAP)} [$master getName]]}
}

set before [net_pins $block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# new cone cells and rewired endpoints
source $build/eco_patch.tcl

# cells whose outputs lost every load go, and then their own drivers in turn
set removed {}
set queue {}
foreach endpoint $eco_endpoints {
  lappend queue [lindex $endpoint 1]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} continue
  set inst [$driver getInst]
  if {![is_logic $inst]} continue
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getName] ne $name} {
      error "[$inst getName] drives a second net"
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
}

# each new cell starts at the mean of what it connects to, the new neighbours included
proc neighbours {inst} {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend list [$other getInst]
      }
    }
  }
  return $list
}
set spot_of [dict create]
foreach inst $eco_cells {
  dict set spot_of [$inst getName] {}
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $eco_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach other [neighbours $inst] {
      set name [$other getName]
      if {[dict exists $spot_of $name]} {
        set spot [dict get $spot_of $name]
        if {$spot eq {}} continue
        lassign $spot ox oy
      } else {
        lassign [$other getLocation] ox oy
      }
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
    if {$count > 0} {
      dict set spot_of [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
set low_x 1e12
set low_y 1e12
set high_x -1e12
set high_y -1e12
foreach inst $eco_cells {
  set spot [dict get $spot_of [$inst getName]]
  if {$spot eq {}} {
    error "[$inst getName] connects to nothing placed"
  }
  lassign $spot x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set low_x [expr {min($low_x, $x)}]
  set low_y [expr {min($low_y, $y)}]
  set high_x [expr {max($high_x, $x)}]
  set high_y [expr {max($high_y, $y)}]
}

# free sites beside the change: fill inside the cells' box and a margin around it
set margin [expr {int($::env(ECO_FILL_MARGIN) * $um)}]
set box [list [expr {int($low_x) - $margin}] [expr {int($low_y) - $margin}] \
  [expr {int($high_x) + $margin}] [expr {int($high_y) + $margin}]]
set fill_removed 0
foreach inst [$block getInsts] {
  if {![regexp {^FILLER} [[$inst getMaster] getName]]} continue
  set bbox [$inst getBBox]
  if {[$bbox xMax] > [lindex $box 0] && [$bbox xMin] < [lindex $box 2] &&
      [$bbox yMax] > [lindex $box 1] && [$bbox yMin] < [lindex $box 3]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}

# every start cell is locked, so legalization moves only the new ones
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $spot_of [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $final(fill)
global_connect
check_placement -verbose

# nets whose pins, masters or places changed lose their wires; every other net keeps its own
set after [net_pins $block]
set changed {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $name
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  if {[lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}

set out [open $build/eco_edit.txt w]
puts $out "cells added: [llength $eco_cells]"
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  puts $out [format "  %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / $um}] [expr {$y / $um}]]
}
puts $out "cells removed: [llength $removed]"
foreach item $removed {
  puts $out "  [join $item { }]"
}
puts $out "start cells moved: $moved"
puts $out "fillers removed around the change: $fill_removed"
puts $out "nets changed: [llength $changed]"
foreach name [lsort $changed] {
  puts $out "  $name"
}
close $out
set out [open $build/eco_endpoints.txt w]
foreach endpoint $eco_endpoints {
  set iterm [lindex $endpoint 0]
  puts $out "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $out
set out [open $build/eco_nets.txt w]
puts $out [join [lsort $changed] "\n"]
close $out
puts "eco edit: [llength $eco_cells] cells added, [llength $removed] removed, $moved start cells moved, [llength $changed] nets changed"
if {$moved > 0} {
  error "start cells moved in legalization"
}

write_db $build/eco_1_edit.odb
write_def $build/eco_1_edit.def
