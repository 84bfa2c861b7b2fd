if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) build/flow
}
source flow/load.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}

set failures 0
proc verdict {check problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "pass: $check"
    return
  }
  incr failures
  foreach problem [lrange $problems 0 19] {
    puts "FAIL: $check: $problem"
  }
  if {[llength $problems] > 20} {
    puts "FAIL: $check: [expr {[llength $problems] - 20}] more"
  }
}

proc run_check {check body} {
  if {[catch {uplevel 1 $body} problems]} {
    verdict $check [list "could not run: $problems"]
  } else {
    verdict $check $problems
  }
}

proc box_um {box um} {
  return [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
}

# utilization at the floorplan, before taps, scan and repair
run_check utilization {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build/2_1_floorplan.odb"}]
  set block [[$floorplan_db getChip] getBlock]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
  puts [format "utilization at the floorplan %.4f, target %.2f within %.3f" $utilization $floorplan(utilization) $floorplan(tolerance)]
  set problems {}
  if {abs($utilization - $floorplan(utilization)) > $floorplan(tolerance)} {
    lappend problems [format "%.4f is off %.2f by more than %.3f" $utilization $floorplan(utilization) $floorplan(tolerance)]
  }
  set problems
}

read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place.odb"}]
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [box_um [$block getDieArea] $um]
set core [box_um [$block getCoreArea] $um]
set sizes [macro_sizes]

# macros by master and name, on their planned origin and orientation
run_check macros {
  set problems {}
  set plan [macro_plan $core $sizes]
  foreach {role spec} $floorplan(macros) {
    lassign $spec master pattern
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      lappend problems "$role: [llength $found] instances of $master named $pattern"
      continue
    }
    set inst [lindex $found 0]
    lassign [dict get $plan $role] x y orientation
    lassign [box_um [$inst getBBox] $um] left bottom
    if {[$inst getOrient] ne $orientation} {
      lappend problems "$role [$inst getName] is [$inst getOrient], planned $orientation"
    }
    if {abs($left - $x) > $floorplan(position_tolerance) || abs($bottom - $y) > $floorplan(position_tolerance)} {
      lappend problems [format "%s [$inst getName] at %.3f %.3f, planned %.3f %.3f" $role $left $bottom $x $y]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$role [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
  }
  set problems
}

# neighbouring macros at least a halo and the tracks to their edge pins apart
run_check macro-gap {
  set problems {}
  set least [macro_gap_min]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [concat [list [$inst getName]] [box_um [$inst getBBox] $um]]
    }
  }
  puts [format "macro gap: %d macros, least gap %.3f um" [llength $macros] $least]
  for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name a b c d
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      lassign [lindex $macros $j] other e f g h
      # distance between the boxes along x and along y; both negative means overlap
      set dx [expr {max($e - $c, $a - $g)}]
      set dy [expr {max($f - $d, $b - $h)}]
      set distance [expr {max($dx, $dy)}]
      if {$distance < $least - 1e-3} {
        lappend problems [format "%s and %s are %.3f um apart, less than %.3f" $name $other $distance $least]
      }
    }
  }
  set problems
}

# no standard cell within a macro's halo
run_check keep-out {
  set problems {}
  set zones {}
  set halo $floorplan(halo)
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [box_um [$inst getBBox] $um] a b c d
      lappend zones [list [$inst getName] [expr {$a - $halo}] [expr {$b - $halo}] [expr {$c + $halo}] [expr {$d + $halo}]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_um [$inst getBBox] $um] a b c d
    foreach zone $zones {
      lassign $zone macro left bottom right top
      if {$a < $right - 1e-3 && $c > $left + 1e-3 && $b < $top - 1e-3 && $d > $bottom + 1e-3} {
        lappend problems [format "%s at %.3f %.3f lies in the keep-out of %s" [$inst getName] $a $b $macro]
      }
    }
  }
  set problems
}

# pins by interface: no pin east or south, each group on its edge and span
run_check pins {
  set problems {}
  lassign $die die_left die_bottom die_right die_top
  set groups [pin_plan $core $sizes]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    set group ""
    foreach candidate $groups {
      foreach pattern [lindex $candidate 1] {
        if {$group eq "" && [string match $pattern $port]} {
          set group $candidate
        }
      }
    }
    if {$group eq ""} {
      lappend problems "$port is in no pin group"
      continue
    }
    lassign $group name patterns side low high
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend problems "$port has no pin"
      continue
    }
    foreach pin $pins {
      lassign [box_um [$pin getBBox] $um] a b c d
      set edge ""
      if {abs($a - $die_left) < 1e-3} { set edge west; set along [expr {($b + $d) / 2}] }
      if {abs($c - $die_right) < 1e-3} { set edge east; set along [expr {($b + $d) / 2}] }
      if {abs($b - $die_bottom) < 1e-3} { set edge south; set along [expr {($a + $c) / 2}] }
      if {abs($d - $die_top) < 1e-3} { set edge north; set along [expr {($a + $c) / 2}] }
      if {$edge ne $side} {
        lappend problems "$port ($name) is on the [expr {$edge eq {} ? {inside} : $edge}] edge, planned $side"
      } elseif {$along < $low - 1.0 || $along > $high + 1.0} {
        lappend problems [format "%s (%s) at %.2f um along the %s edge, outside %.2f to %.2f" $port $name $along $side $low $high]
      }
      # no pin inside another group's span, nor within the keep-out of a single-pin slot
      foreach other $groups {
        lassign $other other_name other_patterns other_side other_low other_high
        if {$other_name eq $name || $other_side ne $edge} continue
        if {$other_low == $other_high} {
          set other_low [expr {$other_low - $floorplan(clock_keepout)}]
          set other_high [expr {$other_high + $floorplan(clock_keepout)}]
        }
        if {$along > $other_low && $along < $other_high} {
          lappend problems [format "%s (%s) at %.2f um along the %s edge lies in the slot of %s, %.2f to %.2f" \
            $port $name $along $edge $other_name $other_low $other_high]
        }
      }
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $floorplan(signal_layers)} {
          lappend problems "$port is on $layer"
        }
      }
    }
  }
  set problems
}

# signals on M2 to M7
run_check layers {
  set problems {}
  set tech [[ord::get_db] getTech]
  set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  if {$highest ni $floorplan(signal_layers) || $lowest ni $floorplan(signal_layers)} {
    lappend problems "signal routing layers set to $lowest to $highest"
  }
  if {[lindex $floorplan(signal_layers) end] ne "M7"} {
    lappend problems "settings allow signals up to [lindex $floorplan(signal_layers) end]"
  }
  set problems
}

# the next scan input or lockup behind a net, through repair buffers; 1 where the scan output is reached
proc chain_step {net out} {
  global scan
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    if {[lsearch -exact [$net getBTerms] $out] >= 0} {
      return [list "" 1]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && $master eq $scan(lockup))} {
        return [list $iterm 0]
      }
      foreach pattern $scan(buffers) {
        if {[string match $pattern $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return [list "" 0]
}

# scan chains traced from scan_in to scan_out
run_check scan {
  set problems {}
  if {$scan(chains) != 16} {
    lappend problems "settings give $scan(chains) chains, not 16"
  }
  set twins [dict values $scan(flop_map)]
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $twins} {
      dict set flops [$inst getName] 0
    } elseif {[dict exists $scan(flop_map) $master]} {
      set plain 0
      foreach pattern $scan(keep_plain) {
        if {[string match $pattern [$inst getName]]} {
          set plain 1
        }
      }
      if {!$plain} {
        lappend problems "[$inst getName] is a plain flop outside the reset synchronizers"
      }
    }
  }
  if {[$block findBTerm $scan(enable)] eq "NULL"} {
    lappend problems "no port $scan(enable)"
  }
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set in [$block findBTerm "$scan(in)\[$chain\]"]
    set out [$block findBTerm "$scan(out)\[$chain\]"]
    if {$in eq "NULL" || $out eq "NULL"} {
      lappend problems "chain $chain has no scan ports"
      continue
    }
    set net [$in getNet]
    set length 0
    set domain ""
    set last ""
    while {1} {
      lassign [chain_step $net $out] next ended
      if {$ended} break
      if {$next eq ""} {
        lappend problems "chain $chain breaks after [expr {$last eq {} ? {its scan input} : [$last getName]}]"
        break
      }
      set inst [$next getInst]
      if {[[$inst getMaster] getName] eq $scan(lockup)} {
        set net [[$inst findITerm Q] getNet]
        set domain lockup
        continue
      }
      set port [clock_port $inst]
      if {$domain eq "hclk" && $port eq "clk"} {
        lappend problems "chain $chain enters the core tree at [$inst getName] without a lockup latch"
      }
      set domain $port
      if {[dict get $flops [$inst getName]]} {
        lappend problems "[$inst getName] is in two chains"
        break
      }
      dict set flops [$inst getName] 1
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$last ne "" && [string match $scan(no_chain_end) [$last getName]]} {
      lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
  }
  dict for {name used} $flops {
    if {!$used} {
      lappend problems "$name is in no chain"
    }
  }
  if {[llength $lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "scan: [llength $lengths] chains of $shortest to $longest flops, [dict size $flops] scan flops"
    if {$longest - $shortest > 1} {
      lappend problems "chain lengths run from $shortest to $longest"
    }
  }
  set problems
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
