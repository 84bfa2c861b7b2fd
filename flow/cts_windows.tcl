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

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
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

# clock buffers left without loads by a move
proc prune_tree {} {
  global block
  set removed 0
  while {1} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(clkbuf|delaybuf)} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
    if {!$changed} break
  }
  return $removed
}

# group window: a clock gate of the core tree, or a leaf buffer of its ungated part, moves to the
# ungated net within reach whose arrival leaves the most of the hold and setup of the paths that its
# registers capture from and launch into other groups, ports and srams; moving a group earlier by
# a ps gains a ps of hold on what it captures and loses one on what it launches
if {[info exists cts(group_window)]} {
  # worst slack of the paths to or from other groups; where every path returned stays inside the
  # group, the last one bounds the rest
  proc outside {paths side members} {
    set worst ""
    set last ""
    foreach path $paths {
      set slack [get_property $path slack]
      set last $slack
      set pin [get_property $path $side]
      set inst [get_full_name [get_cells -quiet -of_objects $pin]]
      if {$inst ne "" && [dict exists $members $inst]} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq "" && [llength $paths] >= $::cts(group_paths)} {
      return $last
    }
    return $worst
  }

  proc group_slacks {cells members} {
    set count $::cts(group_paths)
    set result {}
    foreach {side direction delay scene} {startpoint to min fast startpoint to min slow startpoint to max slow \
      endpoint from min fast endpoint from min slow endpoint from max slow} {
      lappend result [outside [find_timing_paths -$direction $cells -path_delay $delay -scenes $scene \
        -group_path_count $count -endpoint_path_count 1] $side $members]
    }
    return $result
  }

  proc group_score {slacks delta_fast delta_slow latest} {
    global cts
    set terms {}
    foreach slack $slacks sign {1 1 -1 -1 -1 1} scene {fast slow slow fast slow slow} margin [list \
      $cts(hold_margin) $cts(hold_margin) $cts(setup_margin) $cts(hold_margin) $cts(hold_margin) $cts(setup_margin)] {
      if {$slack eq ""} continue
      set delta [expr {$scene eq "fast" ? $delta_fast : $delta_slow}]
      lappend terms [expr {$slack + $sign * $delta - $margin}]
    }
    lappend terms [expr {$cts(latency_limit) - ($latest - $delta_slow)}]
    return [tcl::mathfunc::min {*}$terms]
  }

  # clock gates fed from the ungated tree, and leaf buffers of that tree, with their registers
  proc group_units {} {
    global block
    set tree_nets [dict create]
    foreach net [ungated_nets [[$block findBTerm clk] getNet]] {
      dict set tree_nets [$net getName] 1
    }
    set units {}
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set input [$inst findITerm CLK]
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[string match clkbuf_leaf_* [$inst getName]]} {
        set input [$inst findITerm A]
        set output [[$inst findITerm Y] getNet]
      } else {
        continue
      }
      set source [$input getNet]
      if {$source eq "NULL" || $output eq "NULL" || ![dict exists $tree_nets [$source getName]]} continue
      set sinks [sinks_below $output]
      if {![llength $sinks]} continue
      set cells [lmap pin $sinks {get_cells -of_objects [get_pins $pin]}]
      set members [dict create]
      foreach cell $cells {
        dict set members [get_full_name $cell] 1
      }
      lappend units [list $inst $input $output $sinks $cells $members]
    }
    return $units
  }

  proc unit_score {unit} {
    lassign $unit inst input output sinks cells members
    set slacks [group_slacks $cells $members]
    set latest [tcl::mathfunc::max {*}[lmap pin $sinks {scene_arrival [get_pins $pin] core_clk slow}]]
    return [list [group_score $slacks 0.0 0.0 $latest] $slacks $latest]
  }

  # arrival at the pin of a net nearest to a point, so that the wire to that spot is counted
  proc near_arrival {net x y scene} {
    global um
    set nearest ""
    set distance 1e9
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found px py
      set d [expr {abs($px / $um - $x) + abs($py / $um - $y)}]
      if {$d < $distance} {
        set distance $d
        set nearest $iterm
      }
    }
    set inst [$nearest getInst]
    return [scene_arrival [get_pins [$inst getName]/[[$nearest getMTerm] getName]] core_clk $scene]
  }

  # moves go to nets of the lower tree, whose extra load shifts only the few registers below them,
  # one move to a net and none between groups that share the paths behind a score in each pass; a
  # move that left its group worse once timed again goes back
  for {set pass 0} {$pass < $cts(group_passes)} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set units [group_units]
    set candidates {}
    foreach net [ungated_nets [[$block findBTerm clk] getNet]] {
      if {[llength [sinks_below $net]] <= $cts(group_net_sinks)} {
        lappend candidates $net
      }
    }
    set owner [dict create]
    foreach unit $units {
      foreach name [dict keys [lindex $unit 5]] {
        dict set owner $name [[lindex $unit 0] getName]
      }
    }
    set scored {}
    foreach unit $units {
      lappend scored [list {*}[unit_score $unit] $unit]
    }
    set locked [dict create]
    set taken [dict create]
    set moves {}
    foreach entry [lsort -real -index 0 $scored] {
      lassign $entry score slacks latest unit
      if {$score >= 0} break
      lassign $unit inst input output sinks cells members
      set name [$inst getName]
      if {[dict exists $locked $name]} continue
      set source [$input getNet]
      set pin [get_pins $name/[[$input getMTerm] getName]]
      set source_fast [scene_arrival $pin core_clk fast]
      set source_slow [scene_arrival $pin core_clk slow]
      lassign [center [$inst getBBox]] x y
      set best ""
      set best_score [expr {$score + $cts(group_gain)}]
      foreach net $candidates {
        if {$net eq $source || $net eq $output || [dict exists $taken [$net getName]]} continue
        if {[net_distance $net $x $y] > $cts(group_reach)} continue
        set fast [near_arrival $net $x $y fast]
        set slow [near_arrival $net $x $y slow]
        if {$fast eq "" || $slow eq ""} continue
        set delta_fast [expr {$source_fast - $fast}]
        set delta_slow [expr {$source_slow - $slow}]
        if {abs($delta_fast) > $cts(group_step)} continue
        set candidate [group_score $slacks $delta_fast $delta_slow $latest]
        if {$candidate > $best_score} {
          set best [list $net $delta_fast $delta_slow]
          set best_score $candidate
        }
      }
      if {$best eq ""} continue
      lassign $best net delta_fast delta_slow
      $input disconnect
      $input connect $net
      dict set taken [$net getName] 1
      lappend moves [list $unit $source $score $best_score]
      puts [format "cts: group window pass %d, %s from %s to %s, %.1f ps earlier at FF and %.1f at SS, least margin %.1f, %.1f expected" \
        $pass $name [$source getName] [$net getName] $delta_fast $delta_slow $score $best_score]
      dict set locked $name 1
      foreach {direction side} {to startpoint from endpoint} {
        foreach path [find_timing_paths -$direction $cells -path_delay min -group_path_count $cts(group_paths) -endpoint_path_count 1] {
          set other [get_full_name [get_cells -quiet -of_objects [get_property $path $side]]]
          if {[dict exists $owner $other]} {
            dict set locked [dict get $owner $other] 1
          }
        }
      }
    }

    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set reverted 0
    foreach move $moves {
      lassign $move unit source score expected
      set after [lindex [unit_score $unit] 0]
      set input [lindex $unit 1]
      set verdict kept
      if {$after < $score} {
        $input disconnect
        $input connect $source
        incr reverted
        set verdict "moved back"
      }
      puts [format "cts: group window pass %d, %s timed %.1f against %.1f before and %.1f expected, %s" \
        $pass [[lindex $unit 0] getName] $after $score $expected $verdict]
    }
    puts "cts: group window pass $pass, [llength $moves] moves, $reverted moved back, [prune_tree] clock buffers left without loads removed"
    if {[llength $moves] == $reverted} break
  }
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
    foreach move $moves {
      lassign $move first net
      set input [$first findITerm A]
      $input disconnect
      $input connect $net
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
