source flow/load_corners.tcl
read_db $build/3_place.odb
read_timing
estimate_parasitics -placement

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

# sram clock pins leave the tree, so that the builder does not put them on a macro tree of their own
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $cts(macros)} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] sram clock pins taken off the tree"

# long tree wires get the tree's own buffers, since the resizer's wire repair put BUFx2 and BUFx4f cells
# into the tree and added about 150 ps of insertion delay
# cts(dummy_load) 0: the builder adds no dummy load cells to even out its leaf clusters (run D7: 521
# such cells drew 159 uW at full load and 30 uW in idle, and the trims below balance the leaves again)
set tree_args {}
if {[info exists cts(dummy_load)] && !$cts(dummy_load)} {
  lappend tree_args -dont_use_dummy_load
}
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -distance_between_buffers $cts(buffer_distance) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) {*}$tree_args
report_cts -out_file $reports/cts_tree.txt

# driver pin and register clock pins of a clock net, clock gates aside
proc leaf_loads {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return [list $driver $sinks]
}

# centre of instance pins, in database units
proc pin_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

# below 200 sinks the builder does not cluster, and a leaf buffer whose spot falls on a macro is pushed
# to the macro's edge, up to 100 um from its registers; such a buffer moves to its registers' centre
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lassign [leaf_loads $net] driver sinks
  if {$driver eq "" || [llength $sinks] < 2} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  lassign [pin_centre $sinks] x y
  lassign [$buffer getLocation] buffer_x buffer_y
  if {abs($x - $buffer_x) + abs($y - $buffer_y) > $cts(leaf_offset) * $um} {
    $buffer setLocation $x $y
    incr moved
  }
}
puts "cts: $moved leaf buffers moved to their registers"

# the builder puts each root buffer at the centre of its sinks, so the port's weak driver charged the
# whole root wire; the root buffer moves to the pin and drives that wire itself
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set root [$iterm getInst]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
    $root setLocation $x $y
    puts "cts: root buffer [$root getName] of $port moved to [expr {$x / $um}] [expr {$y / $um}]"
  }
}

# nets of the ungated tree that feed clock gates: through buffers only
proc gate_feeds {net} {
  set feeds {}
  set gates 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend feeds {*}[gate_feeds $output]
      }
    } elseif {[string match ICG* $master]} {
      incr gates
    }
  }
  if {$gates > 0} {
    lappend feeds $net
  }
  return $feeds
}

proc center {box} {
  global um
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]]
}

# a register far from its leaf buffer sits at the end of a long leaf wire, and global route keeps only
# the upper clock layers for nets that feed no register, so that wire runs on M2 and M3 (up to 57 ps
# of leaf stage and 67 ps of clock slew at typical); such registers get a buffer of their own beside
# them, fed from the net that feeds their leaf buffer, so that the long wire feeds only buffers
set db [ord::get_db]
set reach_buffer [$db findMaster $cts(reach_buffer)]
set reached 0
set reach_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lassign [leaf_loads $net] driver sinks
  if {$driver eq "" || ![llength $sinks]} continue
  set leaf [$driver getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} continue
  set parent [[$leaf findITerm A] getNet]
  if {$parent eq "NULL"} continue
  lassign [center [$leaf getBBox]] dx dy
  set far {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {abs($x / $um - $dx) + abs($y / $um - $dy) > $cts(leaf_reach)} {
      lappend far $iterm
    }
  }
  if {![llength $far] || [llength $far] == [llength $sinks]} continue
  # cts(reach_cluster): far registers more than this apart get buffers of their own (run D7: one BUFx4
  # between two spare flops 80 um apart gave them 64.4 ps of clock slew at SS)
  set groups [list $far]
  if {[info exists cts(reach_cluster)]} {
    set groups {}
    set left $far
    while {[llength $left]} {
      lassign [[lindex $left 0] getAvgXY] found sx sy
      set group {}
      set rest {}
      foreach iterm $left {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $sx) + abs($y - $sy) <= $cts(reach_cluster) * $um} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      lappend groups $group
      set left $rest
    }
  }
  foreach group $groups {
    lassign [pin_centre $group] x y
    set buffer [odb::dbInst_create $block $reach_buffer clkbuf_reach_$reached]
    set output [odb::dbNet_create $block clknet_reach_$reached]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    incr reached
    incr reach_sinks [llength $group]
  }
}
puts "cts: $reach_sinks registers beyond $cts(leaf_reach) um of their leaf buffer moved to $reached buffers of their own"

# each sram gets buffers of its own beside its clock pins, fed from the nearest net that feeds clock
# gates, so that it sits near the depth of the gated registers; once the miss control was gated, the
# ungated register tree kept too few leaves to reach the srams
set db [ord::get_db]
set sram_buffer [$db findMaster $cts(sram_buffer)]
set srams [dict create]
foreach entry $sram_pins {
  dict lappend srams [[lindex $entry 0] getInst] $entry
}
dict for {sram entries} $srams {
  lassign [lindex $entries 0] iterm name
  lassign [center [$iterm getBBox]] x y
  set parent ""
  set nearest 1e9
  foreach feed [gate_feeds [$block findNet $name]] {
    foreach driver [$feed getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [center [[$driver getInst] getBBox]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set parent $feed
      }
    }
  }
  if {$parent eq ""} {
    error "cts: no net of $name feeds a clock gate near [$sram getName]"
  }
  lassign [center [$sram getBBox]] sx sy
  set side [expr {$x < $sx ? -1 : 1}]
  set label [string map {/ _ . _} [$sram getName]]
  set input $parent
  # cts(sram_buffers): a branch buffer of its own for some macros, by master
  set branch_master $sram_buffer
  if {[info exists cts(sram_buffers)] && [dict exists $cts(sram_buffers) [[$sram getMaster] getName]]} {
    set branch_master [$db findMaster [dict get $cts(sram_buffers) [[$sram getMaster] getName]]]
  }
  for {set stage 0} {$stage < $cts(sram_stages)} {incr stage} {
    set buffer [odb::dbInst_create $block $branch_master clkbuf_sram_${label}_$stage]
    set net [odb::dbNet_create $block clknet_sram_${label}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set offset [expr {($cts(sram_stages) - $stage) * $cts(sram_buffer_offset)}]
    $buffer setLocation [expr {round(($x + $side * $offset) * $um)}] [expr {round($y * $um)}]
    $buffer setPlacementStatus PLACED
    set input $net
  }
  foreach entry $entries {
    [lindex $entry 0] connect $input
  }
  puts [format "cts: %s on %s through %d buffers from %s, %.1f um away" [$sram getName] [$input getName] \
    $cts(sram_stages) [$parent getName] $nearest]
}

# port budgets and clocks follow the built tree from here on
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement

# latest rising arrival of the core clock at a pin, in ps
proc late_arrival {pin} {
  if {$pin eq ""} {
    return ""
  }
  set edge [[sta::find_clock core_clk] time rise]
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne "core_clk"} continue
      set time [expr {([$path arrival] - $edge) * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

# register clock pins below a clock net, through buffers and clock gates
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks "[$inst getName]/CLK"
      continue
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend sinks {*}[sinks_below $output]
    }
  }
  return $sinks
}

# the builder balances against its own estimate of the leaves it built, and once those leaves moved to
# their registers the padded branches ended up to 50 ps after the latest unpadded register (the natural
# latency); a load of a delay buffer moves to the buffer's input where every register below it stays at
# or after that register, or where its latest register lies more than trim_cap past it and its earliest
# stays at or after the tree's earliest register; arrivals are timed again after each pass
proc measure_tree {} {
  global block
  sta::worst_slack_cmd max
  set latency [dict create]
  foreach pin [sinks_below [[$block findBTerm clk] getNet]] {
    set time [late_arrival [get_pins $pin]]
    if {$time ne ""} {
      dict set latency $pin $time
    }
  }
  set delays {}
  foreach inst [$block getInsts] {
    if {![string match *delaybuf_*_core_clk [$inst getName]]} continue
    set input_time [late_arrival [get_pins -quiet [$inst getName]/A]]
    set output_time [late_arrival [get_pins -quiet [$inst getName]/Y]]
    if {$input_time eq "" || $output_time eq ""} {
      puts "cts: no core clock arrival at [$inst getName]"
      continue
    }
    lappend delays [list [$inst getName] [llength [sinks_below [[$inst findITerm Y] getNet]]] \
      [expr {$output_time - $input_time}]]
  }
  return [list $latency $delays]
}

lassign [measure_tree] latency delays
set padded [dict create]
foreach entry $delays {
  foreach pin [sinks_below [[[$block findInst [lindex $entry 0]] findITerm Y] getNet]] {
    dict set padded $pin 1
  }
}
set natural 0.0
dict for {pin time} $latency {
  if {![dict exists $padded $pin] && $time > $natural} {
    set natural $time
  }
}
set floor [tcl::mathfunc::min {*}[dict values $latency]]
set before [tcl::mathfunc::max {*}[dict values $latency]]
puts [format "cts: before the trim, registers from %.1f to %.1f ps, latest unpadded register at %.1f ps, %d delay buffers" \
  $floor $before $natural [llength $delays]]

# registers below one load of a clock net
proc load_sinks {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [sinks_below [[$inst findITerm Y] getNet]]
  } elseif {[string match ICG* $master]} {
    return [sinks_below [[$inst findITerm GCLK] getNet]]
  }
  return [list "[$inst getName]/CLK"]
}

set moved_loads 0
set removed 0
set initial [llength $delays]
for {set pass 0} {$pass < $cts(trim_passes)} {incr pass} {
  set changed 0
  foreach entry [lsort -integer -decreasing -index 1 $delays] {
    lassign $entry name count delay
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set below {}
      foreach pin [load_sinks $iterm] {
        if {[dict exists $latency $pin]} {
          lappend below $pin
        }
      }
      if {![llength $below]} continue
      set times [lmap pin $below {dict get $latency $pin}]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      set balanced [expr {$earliest - $delay >= $natural - $cts(trim_tolerance)}]
      set late [expr {$latest > $natural + $cts(trim_cap) && $earliest - $delay >= $floor}]
      if {!$balanced && !$late} continue
      $iterm disconnect
      $iterm connect $input
      foreach pin $below {
        dict set latency $pin [expr {[dict get $latency $pin] - $delay}]
      }
      incr moved_loads
      set changed 1
    }
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  if {!$changed} break
  estimate_parasitics -placement
  lassign [measure_tree] latency delays
  puts [format "cts: trim pass %d, registers from %.1f to %.1f ps" $pass \
    [tcl::mathfunc::min {*}[dict values $latency]] [tcl::mathfunc::max {*}[dict values $latency]]]
}
puts [format "cts: %d loads moved ahead of their delay buffer, %d of %d delay buffers removed, latest register %.1f ps, was %.1f" \
  $moved_loads $removed $initial [tcl::mathfunc::max {*}[dict values $latency]] $before]

# useful skew: a padded branch whose registers launch failing paths while the paths that they capture
# have room moves ahead of its delay buffer, so that it launches earlier by the buffer's delay; the
# builder padded the lane groups' add registers about 95 ps late against their stage registers
proc worst_slack_at {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc register_slacks {pins} {
  set launch {}
  set capture {}
  foreach pin $pins {
    set cell [get_cells -of_objects [get_pins $pin]]
    lappend launch {*}[get_pins -of_objects $cell -filter "direction==output"]
    lappend capture {*}[get_pins -quiet [get_full_name $cell]/D]
  }
  return [list [worst_slack_at $launch] [worst_slack_at $capture]]
}

# with cts(skew_keep_ports) a move is made only where every port register below it stays within that
# many ps of the mean arrival of the tree's registers: the clocks check of the specification holds a
# register fed by an input port, or driving an output port, within 5% of the period of that mean
set port_registers [dict create]
if {[info exists cts(skew_keep_ports)]} {
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin direction] ne "input"} continue
    dict set port_registers "[get_full_name [get_cells -of_objects $pin]]/CLK" 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
    dict set port_registers "[get_full_name $cell]/CLK" 1
  }
  # the database escapes the brackets in its names, the timer does not
  set names $port_registers
  set port_registers [dict create]
  foreach pin [dict keys $latency] {
    if {[dict exists $names [string map {\\ {}} $pin]]} {
      dict set port_registers $pin 1
    }
  }
  puts [format "cts: %d port registers held within %.1f ps of the mean arrival" [dict size $port_registers] \
    $cts(skew_keep_ports)]
}

proc mean_of {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

# true where moving the registers below a load ahead by delay keeps each port register among them
# within cts(skew_keep_ports) of the mean arrival
proc ports_kept {below delay} {
  global cts latency port_registers
  if {![info exists cts(skew_keep_ports)]} {
    return 1
  }
  set mean [mean_of [dict values $latency]]
  foreach pin $below {
    if {![dict exists $port_registers $pin] || ![dict exists $latency $pin]} continue
    if {abs([dict get $latency $pin] - $delay - $mean) > $cts(skew_keep_ports)} {
      return 0
    }
  }
  return 1
}

set skewed 0
set kept [dict create]
for {set pass 0} {$pass < $cts(skew_passes)} {incr pass} {
  sta::worst_slack_cmd max
  set changed 0
  foreach entry $delays {
    lassign $entry name count delay
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set below [load_sinks $iterm]
      if {![llength $below]} continue
      lassign [register_slacks $below] launch capture
      if {$launch eq "" || $launch >= 0} continue
      if {$capture eq ""} {
        set capture 1e6
      }
      set now [expr {min($launch, $capture)}]
      set then [expr {min($launch + $delay, $capture - $delay)}]
      if {$then < $now + $cts(skew_gain)} continue
      if {![ports_kept $below $delay]} {
        dict set kept [[$iterm getInst] getName] 1
        puts [format "cts: %s stays after %s, a port register below would leave the mean arrival" \
          [[$iterm getInst] getName] $name]
        continue
      }
      $iterm disconnect
      $iterm connect $input
      if {[info exists cts(skew_keep_ports)]} {
        foreach pin $below {
          if {[dict exists $latency $pin]} {
            dict set latency $pin [expr {[dict get $latency $pin] - $delay}]
          }
        }
      }
      incr skewed
      set changed 1
      puts [format "cts: %s ahead of %s, launch %.1f and capture %.1f ps before" \
        [[$iterm getInst] getName] $name $launch $capture]
    }
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  if {!$changed} break
  estimate_parasitics -placement
  lassign [measure_tree] latency delays
}
puts [format "cts: %d loads moved ahead for setup, registers from %.1f to %.1f ps" $skewed \
  [tcl::mathfunc::min {*}[dict values $latency]] [tcl::mathfunc::max {*}[dict values $latency]]]
if {[info exists cts(skew_keep_ports)]} {
  set mean [mean_of [dict values $latency]]
  set apart 0.0
  dict for {pin value} $port_registers {
    if {[dict exists $latency $pin]} {
      set apart [expr {max($apart, abs([dict get $latency $pin] - $mean))}]
    }
  }
  puts [format "cts: %d loads kept back for port registers; mean arrival %.1f ps, port registers at most %.1f ps from it" \
    [dict size $kept] $mean $apart]
}

# release 1.0 leaves the rest of this stage's tree work to the builder; variant settings add the
# sram clock window and the fabric tree's delay
if {[info exists cts(sram_window)] || [info exists cts(fabric_cell)]} {
  source flow/cts_windows.tcl
}

estimate_parasitics -placement
report_stage cts_before_repair

protect_clock_nets
repair_timing -setup -setup_margin $cts(setup_margin) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
# with cts(tree_hold) 0 hold is left to the stages that repair it at the fast corner alone
if {![info exists cts(tree_hold)] || $cts(tree_hold)} {
  repair_timing -hold -hold_margin $cts(hold_margin)
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
write_db $build/4_cts.odb
