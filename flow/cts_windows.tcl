# arrival of a clock at a pin in one scene, in ps
proc scene_arrival {pin clock scene {edge max}} {
  set origin [[sta::find_clock $clock] time rise]
  set arrival ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $edge]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_scene name]} continue
      if {$path_scene ne $scene || $name ne $clock} continue
      set time [expr {([$path arrival] - $origin) * 1e12}]
      if {$arrival eq "" || ($edge eq "max" ? $time > $arrival : $time < $arrival)} {
        set arrival $time
      }
    }
    $paths finish
  }
  return $arrival
}

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ungated nets of the core tree below the port, through buffers only; the sram branches are not
# sources for one another
proc ungated_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_sram_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets $output {*}[ungated_nets $output]
    }
  }
  return $nets
}

proc net_arrival {net scene} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [scene_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] core_clk $scene]
    }
  }
  return ""
}

proc net_distance {net x y} {
  global um
  set nearest 1e9
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    set nearest [expr {min($nearest, abs($px / $um - $x) + abs($py / $um - $y))}]
  }
  return $nearest
}

# sram window
if {[info exists cts(sram_window)]} {
  # input hold at FF, output hold at SS and input setup at SS of one sram, before any repair
  proc sram_slacks {sram} {
    set name [$sram getName]
    set inputs {}
    foreach iterm [$sram getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {clk rclk wclk}} continue
      lappend inputs [get_pins $name/[$mterm getName]]
    }
    set cell [get_cells $name]
    return [list [worst_slack [find_timing_paths -to $inputs -path_delay min -scenes fast]] \
      [worst_slack [find_timing_paths -from $cell -path_delay min -scenes slow]] \
      [worst_slack [find_timing_paths -to $inputs -path_delay max -scenes slow]]]
  }

  # the window is met where the least of the three margins is largest: each ps of advance gains a
  # ps of input hold at FF and costs about 1.7 ps of output hold and input setup at SS, where the
  # tree is slower and the typical-only sram model is not
  proc sram_score {slacks delta_fast delta_slow} {
    global cts
    lassign $slacks in_hold out_hold in_setup
    return [expr {min($in_hold + $delta_fast - $cts(sram_in_hold), $out_hold - $delta_slow - $cts(sram_out_hold), \
      $in_setup - $delta_slow - $cts(sram_in_setup))}]
  }

  set tree [ungated_nets [[$block findBTerm clk] getNet]]
  for {set pass 0} {$pass < $cts(sram_passes)} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moves {}
    dict for {sram entries} $srams {
      set label [string map {/ _ . _} [$sram getName]]
      set first [$block findInst clkbuf_sram_${label}_0]
      set source [[$first findITerm A] getNet]
      set slacks [sram_slacks $sram]
      set source_fast [net_arrival $source fast]
      set source_slow [net_arrival $source slow]
      lassign [center [$first getBBox]] x y
      set best $source
      set best_score [sram_score $slacks 0.0 0.0]
      set best_delta {0.0 0.0}
      foreach net $tree {
        if {$net eq $source || [net_distance $net $x $y] > $cts(sram_reach)} continue
        set fast [net_arrival $net fast]
        set slow [net_arrival $net slow]
        if {$fast eq "" || $slow eq ""} continue
        set delta [list [expr {$source_fast - $fast}] [expr {$source_slow - $slow}]]
        set score [sram_score $slacks {*}$delta]
        if {$score > $best_score + $cts(sram_gain)} {
          set best $net
          set best_score $score
          set best_delta $delta
        }
      }
      lassign $slacks in_hold out_hold in_setup
      puts [format "cts: sram window pass %d, %s from %s: input hold %.1f at FF, output hold %.1f and input setup %.1f at SS" \
        $pass [$sram getName] [$source getName] $in_hold $out_hold $in_setup]
      if {$best ne $source} {
        lappend moves [list $first $best]
        puts [format "cts: sram window pass %d, %s moves to %s, %.1f ps earlier at FF and %.1f at SS, least margin %.1f ps" \
          $pass [$sram getName] [$best getName] {*}$best_delta $best_score]
      }
    }
    if {![llength $moves]} break
    # the first branch buffer stands at the tapped net's pin nearest the sram, so that the tree above
    # sees one buffer input and no long wire
    foreach move $moves {
      lassign $move first net
      set input [$first findITerm A]
      $input disconnect
      lassign [center [$first getBBox]] x y
      set nearest ""
      set distance 1e9
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        set d [expr {abs($px / $um - $x) + abs($py / $um - $y)}]
        if {$d < $distance} {
          set distance $d
          set nearest [list $px $py]
        }
      }
      $input connect $net
      if {$distance > $cts(sram_tap_reach)} {
        $first setLocation {*}$nearest
      }
    }
  }
}

# fabric tree delay
if {[info exists cts(fabric_cell)]} {
  # in scan shift one test clock drives both trees, and the short fabric tree launches the bridge
  # crossings and captures the core's AHB read data far ahead of the core tree, so stages of a delay
  # cell at the fabric port bring the fabric mean near the core mean at SS; port budgets count
  # from each clock's mean arrival, so the functional port timing does not move
  set fabric_cell [$db findMaster $cts(fabric_cell)]
  set port_net [[$block findBTerm hclk] getNet]
  set pin_box [[$block findBTerm hclk] getBBox]
  set pin_x [expr {max(([$pin_box xMin] + [$pin_box xMax]) / 2, [[$block getCoreArea] xMin])}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set core_sinks [sinks_below [[$block findBTerm clk] getNet]]
  set fabric_sinks [sinks_below $port_net]
  set stage $cts(fabric_stage_ps)
  set stages 0
  while {1} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set core [mean [lmap pin $core_sinks {scene_arrival [get_pins $pin] core_clk slow}]]
    set fabric [mean [lmap pin $fabric_sinks {scene_arrival [get_pins $pin] fabric_clk slow}]]
    if {$stages == 0} {
      set first_mean $fabric
    } else {
      set stage [expr {($fabric - $first_mean) / $stages}]
    }
    set short [expr {$core - $fabric - $cts(fabric_offset)}]
    puts [format "cts: fabric delay %d stages, core mean %.1f ps, fabric mean %.1f ps at SS" $stages $core $fabric]
    if {$short < $stage / 2.0} break
    if {$stages >= $cts(fabric_stages)} {
      error "cts: fabric tree still [format %.1f $short] ps short of the core tree after $stages stages"
    }
    set buffer [odb::dbInst_create $block $fabric_cell fabric_delay_$stages]
    set net [odb::dbNet_create $block fabric_delay_net_$stages]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $pin_x [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    incr stages
  }
}
