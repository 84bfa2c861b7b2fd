set block [ord::get_db_block]
set core [$block getCoreArea]
set um [expr {double([$block getDbUnitsPerMicron])}]

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name in the libraries"
  }
  return $master
}

proc base_name {master} {
  regsub {x[0-9p]+(f|DC)?_ASAP7_75t_(L|R|SL)$} [$master getName] {} base
  return [string tolower $base]
}

# row space inside a box as {low high y orientation height}, in database units
proc free_segments {box} {
  lassign $box x0 y0 x1 y1
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] < $y0 || [$bounds yMax] > $y1} continue
    set low [expr {max($x0, [$bounds xMin])}]
    set high [expr {min($x1, [$bounds xMax])}]
    if {$high <= $low} continue
    set site [[$row getSite] getWidth]
    set low [expr {[$bounds xMin] + ($low - [$bounds xMin] + $site - 1) / $site * $site}]
    set high [expr {[$bounds xMin] + ($high - [$bounds xMin]) / $site * $site}]
    lappend segments [list $low $high [$bounds yMin] [$row getOrient] [$bounds dy]]
  }
  return $segments
}

proc free_share {box} {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach segment [free_segments $box] {
    lassign $segment low high y orient row_height
    set area [expr {$area + double($high - $low) * $row_height}]
  }
  return [expr {$area / (double($x1 - $x0) * ($y1 - $y0))}]
}

# the row spot nearest the box centre where a strip of the given width fits
proc nearest_spot {box width} {
  lassign $box x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  set best {}
  set best_distance {}
  foreach segment [free_segments $box] {
    lassign $segment low high y orient row_height
    if {$high - $low < $width} continue
    set x [expr {min(max($centre_x - $width / 2, $low), $high - $width)}]
    set distance [expr {abs($x + $width / 2 - $centre_x) + abs($y + $row_height / 2 - $centre_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best [list $x $y $orient $low]
      set best_distance $distance
    }
  }
  return $best
}

# a row of cells from the spot on, snapped to the sites of that row
proc place_strip {spot cells} {
  lassign $spot x y orient low
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [$site getWidth]
  foreach inst $cells {
    set x [expr {$low + ($x - $low + $site_width - 1) / $site_width * $site_width}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
}

proc strip_width {masters} {
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  return $width
}

proc create_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "spares: net $name exists already"
  }
  return $net
}

proc create_inst {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "spares: instance $name exists already"
  }
  return $inst
}

proc signal_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc signal_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "spares: [$master getName] has no output"
}

# tiles
set columns [expr {max(1, round([$core dx] / $um / $spare(pitch)))}]
set rows [expr {max(1, round([$core dy] / $um / $spare(pitch)))}]
set split [expr {max(1, round($spare(pitch) / $spare(north_pitch)))}]
set tile_x [expr {double([$core dx]) / $columns}]
set tile_y [expr {double([$core dy]) / $rows}]
set fine_x [expr {$tile_x / $split}]
set fine_y [expr {$tile_y / $split}]

proc tile_box {i j width height} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {round([$core xMin] + $i * $width)}] [expr {round([$core yMin] + $j * $height)}] \
    [expr {round([$core xMin] + ($i + 1) * $width)}] [expr {round([$core yMin] + ($j + 1) * $height)}]]
}

# control logic by fine tile, from the global placement
set cells [dict create]
set control [dict create]
set patterns {}
foreach unit $spare(north_units) {
  lappend patterns "$unit/*" "$unit.*"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set tile [list [expr {int(($x - [$core xMin]) / $fine_x)}] [expr {int(($y - [$core yMin]) / $fine_y)}]]
  dict incr cells $tile
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      dict incr control $tile
      break
    }
  }
}
set north {}
dict for {tile count} $cells {
  if {[dict exists $control $tile] && [dict get $control $tile] >= $spare(north_share) * $count} {
    lappend north $tile
  }
}

# cluster sites: a coarse tile with north tiles in it takes their clusters instead of its own
set mix [lmap name $spare(mix) {master_of $name}]
set flop_master [master_of $spare(flop)]
set low_master [master_of $spare(tie_low)]
set high_master [master_of $spare(tie_high)]
set gate_master [master_of $spare(gate)]
set cluster_width [strip_width [concat $mix [list $flop_master $low_master]]]
set sites {}
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set boxes {}
    for {set b 0} {$b < $split} {incr b} {
      for {set a 0} {$a < $split} {incr a} {
        set fine [list [expr {$i * $split + $a}] [expr {$j * $split + $b}]]
        if {$fine in $north} {
          lappend boxes [list north [tile_box {*}$fine $fine_x $fine_y]]
        }
      }
    }
    if {![llength $boxes]} {
      set boxes [list [list standard [tile_box $i $j $tile_x $tile_y]]]
    }
    foreach entry $boxes {
      lassign $entry kind box
      if {[free_share $box] < $spare(min_free)} continue
      set spot [nearest_spot $box $cluster_width]
      if {$spot ne {}} {
        lappend sites [list $kind $spot]
      }
    }
  }
}
if {![llength $sites]} {
  error "spares: no free row space for any cluster"
}

# clusters: logic gates and a scan flop on one tie-low
set enable [[$block findBTerm $scan(enable)] getNet]
set untouched {}
set flops {}
set index 0
set kinds [dict create]
foreach site $sites {
  lassign $site kind spot
  dict incr kinds $kind
  set low [create_net spare_${index}_low]
  set tie [create_inst $low_master spare_${index}_tie_low]
  [$tie findITerm [signal_output $low_master]] connect $low
  lappend untouched $tie
  set strip [list $tie]
  set used [dict create]
  foreach master $mix {
    set base [base_name $master]
    dict incr used $base
    set inst [create_inst $master spare_${index}_${base}_[dict get $used $base]]
    foreach pin [signal_inputs $master] {
      [$inst findITerm $pin] connect $low
    }
    lappend untouched $inst
    lappend strip $inst
  }
  set flop [create_inst $flop_master spare_${index}_flop]
  [$flop findITerm D] connect $low
  [$flop findITerm SE] connect $enable
  lappend strip $flop
  lappend flops $flop
  place_strip $spot $strip
  incr index
}

# clock gates, each over a tile of flops, closed in functional mode; the flops go west to east into
# columns and south to north within each column, so that a gate's subtree stays short
set flops [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[$flop getLocation]}]]
set gates [expr {int(ceil([llength $flops] / double($spare(gate_flops))))}]
set core [$block getCoreArea]
set columns [expr {max(1, min($gates, round(sqrt($gates * double([$core dx]) / [$core dy]))))}]
set rows [expr {int(ceil($gates / double($columns)))}]
set groups {}
set start 0
for {set column 0} {$column < $columns} {incr column} {
  set count [expr {[llength $flops] / $columns + ($column < [llength $flops] % $columns ? 1 : 0)}]
  set strip [lsort -integer -index 2 [lrange $flops $start [expr {$start + $count - 1}]]]
  incr start $count
  set first 0
  for {set row 0} {$row < $rows} {incr row} {
    set size [expr {$count / $rows + ($row < $count % $rows ? 1 : 0)}]
    lappend groups [lrange $strip $first [expr {$first + $size - 1}]]
    incr first $size
  }
}
set gates [llength $groups]
set clock [[$block findBTerm $spare(clock)] getNet]
set gate_masters [list $gate_master $high_master]
if {$spare(enable) eq "tie"} {
  set gate_masters [linsert $gate_masters 0 $low_master]
}
set gate_width [strip_width $gate_masters]
set reach [expr {round($spare(pitch) * $um / 2)}]
set gate_insts {}
set start 0
for {set g 0} {$g < $gates} {incr g} {
  set group [lindex $groups $g]
  set count [llength $group]

  set gated [create_net spare_gate_${g}_clock]
  set sum_x 0
  set sum_y 0
  foreach entry $group {
    lassign $entry flop x y
    [$flop findITerm CLK] connect $gated
    incr sum_x $x
    incr sum_y $y
  }

  set gate [create_inst $gate_master spare_gate_$g]
  [$gate findITerm CLK] connect $clock
  [$gate findITerm SE] connect $enable
  [$gate findITerm GCLK] connect $gated
  lappend gate_insts $gate
  set strip [list $gate]
  if {$spare(enable) eq "tie"} {
    set low [create_net spare_gate_${g}_low]
    set tie [create_inst $low_master spare_gate_${g}_tie_low]
    [$tie findITerm [signal_output $low_master]] connect $low
    [$gate findITerm ENA] connect $low
    lappend untouched $tie
    set strip [linsert $strip 0 $tie]
  }

  # the tie-high stands beside the gate for the metal change that opens it
  set high [create_inst $high_master spare_gate_${g}_tie_high]
  lappend untouched $high
  lappend strip $high
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set spot [nearest_spot [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] $gate_width]
  if {$spot eq {}} {
    error "spares: no row space for clock gate $g near [expr {$x / $um}] [expr {$y / $um}]"
  }
  place_strip $spot $strip
}

# enable register: a scan flop on the ungated clock that holds a tie-high, its QN low on every gate
if {$spare(enable) eq "register"} {
  set high [create_net spare_enable_high]
  set tie [create_inst $high_master spare_enable_tie_high]
  [$tie findITerm [signal_output $high_master]] connect $high
  lappend untouched $tie
  set register [create_inst $flop_master spare_enable]
  [$register findITerm D] connect $high
  [$register findITerm CLK] connect $clock
  [$register findITerm SE] connect $enable
  set low [create_net spare_enable_low]
  [$register findITerm QN] connect $low
  set sum_x 0
  set sum_y 0
  foreach gate $gate_insts {
    [$gate findITerm ENA] connect $low
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / $gates}]
  set y [expr {$sum_y / $gates}]
  set spot [nearest_spot [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] \
    [strip_width [list $high_master $flop_master]]]
  if {$spot eq {}} {
    error "spares: no row space for the enable register near [expr {$x / $um}] [expr {$y / $um}]"
  }
  place_strip $spot [list $tie $register]
} elseif {$spare(enable) ne "tie"} {
  error "spares: spare(enable) is $spare(enable), not register or tie"
}

# supply pins first, because global_connect skips an instance under dont_touch
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}

set total [expr {$index * ([llength $mix] + 2) + $gates * [llength $gate_masters] + ($spare(enable) eq "register" ? 2 : 0)}]
set north_count [expr {[dict exists $kinds north] ? [dict get $kinds north] : 0}]
puts "spares: $index clusters, $north_count at $spare(north_pitch) um over the control logic and [expr {$index - $north_count}] at $spare(pitch) um"
puts "spares: $total cells, $index flops below $gates clock gates, enable from a $spare(enable)"
