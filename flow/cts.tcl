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
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -distance_between_buffers $cts(buffer_distance) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter)
report_cts -out_file $reports/cts_tree.txt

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

# leaf nets of a clock net: through buffers only, to nets that reach registers and no buffer
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        incr buffers
        lappend leaves {*}[leaf_nets $output]
      }
    } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
      incr registers
    }
  }
  if {$registers > 0 && $buffers == 0} {
    lappend leaves $net
  }
  return $leaves
}

# net that feeds the buffer driving a net, or NULL at a port or a clock gate
proc upstream_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return NULL
    }
    return [[$inst findITerm A] getNet]
  }
  return NULL
}

proc center {box} {
  global um
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]]
}

# each sram gets a clock buffer of its own beside its clock pins, fed from the net that feeds the
# nearest leaf buffer of its clock (or a net further up, by setting), so that it sits at about the
# flops' depth of the tree
set db [ord::get_db]
set sram_buffer [$db findMaster $cts(sram_buffer)]
set srams [dict create]
foreach entry $sram_pins {
  dict lappend srams [[lindex $entry 0] getInst] $entry
}
dict for {sram entries} $srams {
  lassign [lindex $entries 0] iterm name
  lassign [center [$iterm getBBox]] x y
  set best ""
  set nearest 1e9
  foreach leaf [leaf_nets [$block findNet $name]] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [center [[$driver getInst] getBBox]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $driver
      }
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net of $name for [$sram getName]"
  }
  set parent [[[$best getInst] findITerm A] getNet]
  for {set level 1} {$level < $cts(sram_levels)} {incr level} {
    set above [upstream_net $parent]
    if {$above eq "NULL"} break
    set parent $above
  }
  set label [string map {/ _ . _} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$label]
  set net [odb::dbNet_create $block clknet_sram_$label]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  lassign [center [$sram getBBox]] sx sy
  set side [expr {$x < $sx ? -1 : 1}]
  $buffer setLocation [expr {round(($x + $side * $cts(sram_buffer_offset)) * $um)}] [expr {round($y * $um)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s from %s, beside leaf %s %.1f um away" [$sram getName] [$net getName] \
    [$parent getName] [[$best getInst] getName] $nearest]
}

# port budgets and clocks follow the built tree from here on
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement
report_stage cts_before_repair

protect_clock_nets
repair_timing -setup -setup_margin $cts(setup_margin) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
write_db $build/4_cts.odb
