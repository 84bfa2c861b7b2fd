source flow/load.tcl
read_db $build/3_1_global.odb
if {[info exists spare(pitch)]} { source flow/spares.tcl }

set db [ord::get_db]
set block [ord::get_db_block]

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc strip_chains {flops} {
  global scan
  set total [llength $flops]
  set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set length [expr {$total / $scan(chains) + ($chain < $total % $scan(chains) ? 1 : 0)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set middle [lindex [lsort -integer -index 2 $strip] [expr {$length / 2}] 2]
    set order {}
    foreach domain {hclk clk} {
      set lower {}
      set upper {}
      foreach flop $strip {
        if {[lindex $flop 3] ne $domain} continue
        if {[lindex $flop 2] < $middle} {
          lappend lower $flop
        } else {
          lappend upper $flop
        }
      }
      lappend order {*}[lsort -integer -index 1 $lower] {*}[lsort -integer -decreasing -index 1 $upper]
    }
    lappend chains [chain_end $order]
  }
  return $chains
}

# a chain must not end on a synchronizer's first stage
proc chain_end {order} {
  global scan
  while {[string match $scan(no_chain_end) [[lindex $order end 0] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  return $order
}

# driver of a flop's clock net before the tree: its clock gate, or the clock port
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# items of {name x y ...} walked in bands of the given height, east and west in turn
proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    set row [expr {int([lindex $item 2] / $band)}]
    set x [lindex $item 1]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
}

# flops of one group from the one nearest a point, each step to the nearest flop left; a walk
# along the rows crossed the die for each group that shares an area with others
proc nearest_walk {items x y} {
  set walk {}
  while {[llength $items]} {
    set best 0
    set distance Inf
    set index 0
    foreach item $items {
      set d [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend walk $item
    lassign $item inst x y
  }
  return $walk
}

# fabric groups first, then core groups, and the sequence cut into chains of equal length
proc group_chains {flops} {
  global scan
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  set groups [dict create]
  set tails [dict create]
  foreach flop $flops {
    set key [list [lindex $flop 3] [clock_group [lindex $flop 0]]]
    if {[info exists scan(spare_tails)] && $scan(spare_tails) && [string match $scan(spare_gates) [lindex $key 1]]} {
      dict lappend tails $key $flop
    } else {
      dict lappend groups $key $flop
    }
  }
  set sequence {}
  foreach domain {hclk clk} {
    set centres {}
    dict for {key members} $groups {
      if {[lindex $key 0] ne $domain} continue
      set sum_x 0
      set sum_y 0
      foreach flop $members {
        incr sum_x [lindex $flop 1]
        incr sum_y [lindex $flop 2]
      }
      lappend centres [list $key [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    foreach centre [serpentine $centres [expr {round($scan(group_band) * $um)}]] {
      set members [dict get $groups [lindex $centre 0]]
      if {[llength $sequence]} {
        lassign [lindex $sequence end] inst x y
      } else {
        lassign [lindex [lsort -integer -index 1 $members] 0] inst x y
      }
      lappend sequence {*}[nearest_walk $members $x $y]
    }
  }
  puts "stitch: [dict size $groups] clock groups"
  set spares 0
  dict for {key members} $tails {
    incr spares [llength $members]
  }
  set total [expr {[llength $sequence] + $spares}]
  set lengths {}
  for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    lappend lengths [expr {$total / $scan(chains) + ($chain < $total % $scan(chains) ? 1 : 0)}]
  }
  set assigned [tail_chains $sequence $lengths $tails]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set tail {}
    if {[dict exists $assigned $chain]} {
      set tail [dict get $tails [dict get $assigned $chain]]
    }
    set length [expr {[lindex $lengths $chain] - [llength $tail]}]
    set order [chain_end [lrange $sequence $start [expr {$start + $length - 1}]]]
    incr start $length
    if {[llength $tail]} {
      lassign [lindex $order end] inst x y
      lappend order {*}[nearest_walk $tail $x $y]
    }
    lappend chains $order
  }
  if {[dict size $tails]} {
    puts "stitch: [dict size $tails] spare groups of $spares flops end [dict size $assigned] chains"
  }
  return $chains
}

# scan(spare_tails): each spare gate's flops close a chain, so that no spare flop
# drives a functional flop's scan input; with spare flops inside the chains (run D7), equivalence
# left the next state of each spare flop that fed a functional flop undecided. Each group goes to
# the chain whose end lies nearest its centre, and the chains' functional parts shorten to keep
# every chain's length; the ends move with the lengths, so the choice is made again twice.
proc tail_chains {sequence lengths tails} {
  global scan
  if {[dict size $tails] > $scan(chains)} {
    error "stitch: [dict size $tails] spare groups for $scan(chains) chains"
  }
  set centres [dict create]
  dict for {key members} $tails {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    dict set centres $key [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set assigned [dict create]
  for {set pass 0} {$pass < 3} {incr pass} {
    # ends of the functional parts with the present choice
    set ends {}
    set start 0
    for {set chain 0} {$chain < $scan(chains)} {incr chain} {
      set length [lindex $lengths $chain]
      if {[dict exists $assigned $chain]} {
        incr length -[llength [dict get $tails [dict get $assigned $chain]]]
      }
      incr start $length
      # before the first choice the lengths run past the sequence's end by the spares' count
      lappend ends [lrange [lindex $sequence [expr {min($start, [llength $sequence]) - 1}]] 1 2]
    }
    set pairs {}
    dict for {key centre} $centres {
      lassign $centre cx cy
      for {set chain 0} {$chain < $scan(chains)} {incr chain} {
        lassign [lindex $ends $chain] ex ey
        lappend pairs [list [expr {abs($ex - $cx) + abs($ey - $cy)}] $chain $key]
      }
    }
    set assigned [dict create]
    set taken [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance chain key
      if {[dict exists $assigned $chain] || [dict exists $taken $key]} continue
      dict set assigned $chain $key
      dict set taken $key $chain
    }
  }
  return $assigned
}

# scan flops by domain
set flops {}
set twins [dict values $scan(flop_map)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twins} {
    lappend flops [list $inst {*}[location $inst] [clock_port $inst]]
  }
}
set total [llength $flops]
if {$total < $scan(chains)} {
  error "stitch: $total scan flops for $scan(chains) chains"
}

# scan(order) group: flops that share a clock gate follow each other, so that a shift step crosses
# from one gated branch of the tree to another only where a group ends; otherwise equal strips from
# south to north, each walked east on its lower half and back west on its upper half
if {[info exists scan(order)] && $scan(order) eq "group"} {
  set chains [group_chains $flops]
} else {
  set chains [strip_chains $flops]
}

# output of a chain element, with a net of its own if it has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set latch_master [$db findMaster $scan(lockup)]
set buffer_master [$db findMaster [lindex $synth(buffer) 0]]
set lockups 0
set index 0
foreach order $chains {
  set net [[$block findBTerm "$scan(in)\[$index\]"] getNet]
  set domain ""
  foreach flop $order {
    lassign $flop inst x y port
    if {$domain eq "clk" && $port eq "hclk"} {
      error "stitch: chain $index passes from the core tree back to the fabric tree"
    }
    if {$domain eq "hclk" && $port eq "clk"} {
      # lockup latch, open while the fabric clock is low, where the chain enters the core tree
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index"]
      $latch setLocation {*}[location $previous]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [output_net $latch Q]
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set domain $port
    set previous $inst
  }

  # the tie that held scan_out low goes, and the chain's last QN drives the port
  set bterm [$block findBTerm "$scan(out)\[$index\]"]
  set old [$bterm getNet]
  $bterm disconnect
  if {[llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    $buffer setLocation {*}[location $previous]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [output_net $buffer Y]
  }
  $bterm connect $net
  puts "stitch: chain $index [llength $order] flops, from [[lindex $order 0 0] getName] to [$previous getName]"
  incr index
}
puts "stitch: $total flops in $scan(chains) chains, $lockups lockup latches"

global_connect
write_db $build/3_2_stitch.odb
