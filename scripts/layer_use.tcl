if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) build/flow
}
source flow/load.tcl
read_db $::env(LAYER_DB)
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set long_net 100.0

# net classes: clock leaf nets drive a register's clock pin, trunk nets do not
proc net_class {net} {
  global um long_net
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        return clock_leaf
      }
    }
    return clock_trunk
  }
  if {[$net getSigType] ne "SIGNAL"} {
    return ""
  }
  set box [$net getTermBBox]
  if {([$box dx] + [$box dy]) / $um > $long_net} {
    return signal_long
  }
  return signal_short
}

# guide length by class and layer, each guide counted along its longer side
set totals [dict create]
set counts [dict create]
foreach net [$block getNets] {
  set class [net_class $net]
  if {$class eq ""} continue
  dict incr counts $class
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set length [expr {max([$box dx], [$box dy]) / $um}]
    dict set totals $class $layer [expr {[dict exists $totals $class $layer] ? [dict get $totals $class $layer] + $length : $length}]
  }
}
set layers {M1 M2 M3 M4 M5 M6 M7}
puts [format "%-13s %6s %9s %s" class nets "guide um" [join [lmap layer $layers {format %6s $layer}] " "]]
dict for {class count} $counts {
  set sum 0.0
  foreach layer $layers {
    if {[dict exists $totals $class $layer]} {
      set sum [expr {$sum + [dict get $totals $class $layer]}]
    }
  }
  if {$sum == 0} {
    error "layer use: no guides for $class nets in $::env(LAYER_DB)"
  }
  set shares {}
  foreach layer $layers {
    set length [expr {[dict exists $totals $class $layer] ? [dict get $totals $class $layer] : 0.0}]
    lappend shares [format "%5.1f%%" [expr {100.0 * $length / $sum}]]
  }
  puts [format "%-13s %6d %9.0f %s" $class $count $sum [join $shares " "]]
}
