if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) build/flow2
}
source flow/config.tcl
set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$::env(FLOW_BUILD)/3_place.odb"}]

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

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_spares: $failures checks failed"
    exit 1
  }
  puts "check_spares: all checks passed"
  exit 0
}

run_check settings {
  set problems {}
  foreach key {pitch north_pitch north_units min_free mix flop gate tie_low tie_high clock enable} {
    if {![info exists spare($key)]} {
      lappend problems "spare($key) is not set (FLOW_VARIANT=2 selects the spare settings)"
    }
  }
  if {![file exists $database]} {
    lappend problems "no database $database"
  }
  set problems
}
if {$failures > 0} {
  finish
}

read_db $database
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
puts "check_spares: $database"

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# driver behind a net through buffers: a port name, or the first instance pin that is no buffer
proc source_of {net} {
  global scan
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![matches [[$inst getMaster] getName] $scan(buffers)]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# instance behind a source, empty for a port
proc source_inst {source} {
  if {$source eq "" || [[ord::get_db_block] findBTerm $source] ne "NULL"} {
    return ""
  }
  return [$source getInst]
}

proc loads_of {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# spares by role
set logic_masters $spare(mix)
set tie_masters [list $spare(tie_low) $spare(tie_high)]
set logic {}
set ties {}
set flops {}
set gates {}
set enables {}
set others {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr placed
  if {![string match spare_* [$inst getName]]} continue
  if {$name in $logic_masters} {
    lappend logic $inst
  } elseif {$name in $tie_masters} {
    lappend ties $inst
  } elseif {$name eq $spare(flop) && [$inst getName] eq "spare_enable"} {
    lappend enables $inst
  } elseif {$name eq $spare(flop)} {
    lappend flops $inst
  } elseif {$name eq $spare(gate)} {
    lappend gates $inst
  } else {
    lappend others $inst
  }
}
set spares [concat $logic $ties $flops $gates $enables $others]
puts [format "check_spares: %d spares (%d logic gates, %d tie cells, %d flops, %d clock gates, %d enable registers) among %d placed cells" \
  [llength $spares] [llength $logic] [llength $ties] [llength $flops] [llength $gates] [llength $enables] $placed]

set share_low 0.8
set share_high 1.5
run_check count {
  set problems {}
  set share [expr {$placed ? 100.0 * [llength $spares] / $placed : 0.0}]
  puts [format "check_spares: spares are %.2f%% of the placed cells, band %.1f to %.1f%%" $share $share_low $share_high]
  if {$share < $share_low || $share > $share_high} {
    lappend problems [format "%.2f%% of the placed cells are spares, outside %.1f to %.1f%%" $share $share_low $share_high]
  }
  if {![llength $flops] || ![llength $gates] || ![llength $logic]} {
    lappend problems "spare logic gates, flops and clock gates must all be present"
  }
  set problems
}

run_check masters {
  set problems {}
  foreach inst $others {
    lappend problems "[$inst getName] is a [[$inst getMaster] getName], which is no spare cell"
  }
  foreach inst [concat $logic $ties] {
    set name [[$inst getMaster] getName]
    if {[matches $name $synth(dont_use)]} {
      lappend problems "[$inst getName] is a $name, on the dont-use list"
    }
    if {![string match *_ASAP7_75t_L $name]} {
      lappend problems "[$inst getName] is a $name, not LVT"
    }
  }
  set problems
}

# clusters by the index in their names, each at the mean of its cells
set centres [dict create]
foreach inst [concat $logic $flops] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> index]} continue
  lassign [$inst getLocation] x y
  dict lappend centres $index [list $x $y]
}
set clusters {}
dict for {index points} $centres {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  lappend clusters [list $x $y]
}
puts "check_spares: [llength $clusters] clusters"

proc free_share {x0 y0 x1 y1} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return [expr {$area / (double($x1 - $x0) * ($y1 - $y0))}]
}

# a window is reached when a cluster lies within half a pitch of its edges
proc reached {clusters x0 y0 x1 y1} {
  set margin [expr {($x1 - $x0) / 2.0}]
  foreach cluster $clusters {
    lassign $cluster x y
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
      return 1
    }
  }
  return 0
}

run_check coverage {
  set problems {}
  set windows 0
  set columns [expr {max(1, round([$core dx] / $um / $spare(pitch)))}]
  set rows [expr {max(1, round([$core dy] / $um / $spare(pitch)))}]
  set width [expr {double([$core dx]) / $columns}]
  set height [expr {double([$core dy]) / $rows}]
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x0 [expr {[$core xMin] + $i * $width}]
      set y0 [expr {[$core yMin] + $j * $height}]
      set x1 [expr {$x0 + $width}]
      set y1 [expr {$y0 + $height}]
      if {[free_share $x0 $y0 $x1 $y1] < $spare(min_free)} continue
      incr windows
      if {![reached $clusters $x0 $y0 $x1 $y1]} {
        lappend problems [format "no cluster within reach of the window at %.1f %.1f um" [expr {$x0 / $um}] [expr {$y0 / $um}]]
      }
    }
  }
  puts "check_spares: $windows windows of $spare(pitch) um with standard-cell rows"
  set problems
}

# control logic windows: where the control units hold most of the cells
set north_majority 0.5
run_check north_coverage {
  set problems {}
  set split [expr {max(1, round($spare(pitch) / $spare(north_pitch)))}]
  set columns [expr {$split * max(1, round([$core dx] / $um / $spare(pitch)))}]
  set rows [expr {$split * max(1, round([$core dy] / $um / $spare(pitch)))}]
  set width [expr {double([$core dx]) / $columns}]
  set height [expr {double([$core dy]) / $rows}]
  set patterns {}
  foreach unit $spare(north_units) {
    lappend patterns "$unit/*" "$unit.*"
  }
  set cells [dict create]
  set control [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set tile [list [expr {int(($x - [$core xMin]) / $width)}] [expr {int(($y - [$core yMin]) / $height)}]]
    dict incr cells $tile
    if {[matches [$inst getName] $patterns]} {
      dict incr control $tile
    }
  }
  set windows 0
  dict for {tile count} $cells {
    if {![dict exists $control $tile] || [dict get $control $tile] <= $north_majority * $count} continue
    lassign $tile i j
    set x0 [expr {[$core xMin] + $i * $width}]
    set y0 [expr {[$core yMin] + $j * $height}]
    set x1 [expr {$x0 + $width}]
    set y1 [expr {$y0 + $height}]
    if {[free_share $x0 $y0 $x1 $y1] < $spare(min_free)} continue
    incr windows
    if {![reached $clusters $x0 $y0 $x1 $y1]} {
      lappend problems [format "no cluster within reach of the control logic window at %.1f %.1f um" [expr {$x0 / $um}] [expr {$y0 / $um}]]
    }
  }
  puts "check_spares: $windows windows of $spare(north_pitch) um held mostly by [join $spare(north_units) {, }]"
  if {$windows == 0} {
    lappend problems "no window of the control logic found"
  }
  set problems
}

# every input of a spare gate or flop data pin on a spare tie cell that drives spares alone
run_check ties {
  set problems {}
  set inputs {}
  foreach inst $logic {
    lappend inputs {*}[signal_pins $inst INPUT]
  }
  foreach inst [concat $flops $enables] {
    lappend inputs [$inst findITerm D]
  }
  if {$spare(enable) eq "tie"} {
    foreach inst $gates {
      lappend inputs [$inst findITerm ENA]
    }
  }
  foreach iterm $inputs {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      lappend problems "[pin_name $iterm] is not driven"
      continue
    }
    set tie [$driver getInst]
    if {[[$tie getMaster] getName] ni $tie_masters || ![string match spare_* [$tie getName]]} {
      lappend problems "[pin_name $iterm] is driven by [pin_name $driver], no spare tie cell"
    }
  }
  foreach tie $ties {
    foreach output [signal_pins $tie OUTPUT] {
      set net [$output getNet]
      if {$net eq "NULL"} continue
      if {![string match spare_* [$net getName]]} {
        lappend problems "[$tie getName] drives [$net getName], a net not named spare_*"
      }
      foreach load [loads_of $net] {
        if {![string match spare_* [[$load getInst] getName]]} {
          lappend problems "[$tie getName] drives [pin_name $load] outside the spares"
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend problems "[$tie getName] drives a port"
      }
    }
  }
  set problems
}

# outputs open, but for a flop's chain output
run_check outputs {
  set problems {}
  foreach inst $logic {
    foreach output [signal_pins $inst OUTPUT] {
      set net [$output getNet]
      if {[llength [loads_of $net]] || ($net ne "NULL" && [llength [$net getBTerms]])} {
        lappend problems "[pin_name $output] drives [$net getName]"
      }
    }
  }
  foreach inst [concat $flops $enables] {
    foreach output [signal_pins $inst OUTPUT] {
      set net [$output getNet]
      foreach load [loads_of $net] {
        set master [[$load getInst] getMaster]
        set pin [[$load getMTerm] getName]
        if {$inst in $enables && $pin eq "ENA" && [$load getInst] in $gates} continue
        if {$pin ne "SI" && !($pin eq "D" && [$master getName] eq $scan(lockup)) && ![matches [$master getName] $scan(buffers)]} {
          lappend problems "[pin_name $output] drives [pin_name $load], which is no chain input"
        }
      }
    }
  }
  set problems
}

# spare clock gates: closed in functional mode, opened by the scan enable, clocked from the core clock
run_check clock_gates {
  set problems {}
  foreach gate $gates {
    set name [$gate getName]
    set driver [driver_of [[$gate findITerm ENA] getNet]]
    if {$spare(enable) eq "register"} {
      set source [source_of [[$gate findITerm ENA] getNet]]
      if {[source_inst $source] eq "" || [source_inst $source] ni $enables} {
        lappend problems "$name has its functional enable on [expr {$driver eq {} ? {no driver} : [pin_name $driver]}], not on spare_enable"
      }
    } elseif {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $spare(tie_low)} {
      lappend problems "$name has its functional enable on [expr {$driver eq {} ? {no driver} : [pin_name $driver]}], not on a tie-low"
    }
    set test [source_of [[$gate findITerm SE] getNet]]
    if {$test ne $scan(enable)} {
      lappend problems "$name has its test enable on [expr {$test eq {} ? {no source} : $test}], not on $scan(enable)"
    }
    set clock [source_of [[$gate findITerm CLK] getNet]]
    if {$clock ne $spare(clock)} {
      lappend problems "$name is clocked from [expr {$clock eq {} ? {no source} : $clock}], not from the port $spare(clock)"
    }
  }
  set problems
}

# enable register: holds a tie-high on the ungated core clock, so that its QN keeps every gate closed
run_check enable_register {
  set problems {}
  if {$spare(enable) eq "register" && [llength $enables] != 1} {
    lappend problems "[llength $enables] spare_enable registers, not one"
  }
  if {$spare(enable) eq "tie" && [llength $enables]} {
    lappend problems "a spare_enable register where the settings tie the enables low"
  }
  foreach register $enables {
    set driver [driver_of [[$register findITerm D] getNet]]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $spare(tie_high)} {
      lappend problems "spare_enable has its data input on [expr {$driver eq {} ? {no driver} : [pin_name $driver]}], not on a tie-high"
    }
    set clock [source_of [[$register findITerm CLK] getNet]]
    if {$clock ne $spare(clock)} {
      lappend problems "spare_enable is clocked from [expr {$clock eq {} ? {no source} : $clock}], not from the port $spare(clock)"
    }
    set test [source_of [[$register findITerm SE] getNet]]
    if {$test ne $scan(enable)} {
      lappend problems "spare_enable has its scan enable on [expr {$test eq {} ? {no source} : $test}]"
    }
  }
  set problems
}

# the next chain input behind a net, through buffers; the scan output ends the search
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
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && $master eq $scan(lockup))} {
        return [list $iterm 0]
      }
      if {[matches $master $scan(buffers)]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list "" 0]
}

run_check flops {
  set problems {}
  set chained [dict create]
  set lengths {}
  for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set in [$block findBTerm "$scan(in)\[$chain\]"]
    set out [$block findBTerm "$scan(out)\[$chain\]"]
    if {$in eq "NULL" || $out eq "NULL"} {
      lappend problems "chain $chain has no scan ports"
      continue
    }
    set net [$in getNet]
    set length 0
    set last ""
    set spare_seen ""
    set reported 0
    for {set step 0} {$step < 100000} {incr step} {
      lassign [chain_step $net $out] next ended
      if {$ended || $next eq ""} break
      set inst [$next getInst]
      # with scan(spare_tails), the spare flops end their chain: a spare flop that drives a
      # functional scan input leaves that flop's next state undecided in equivalence
      set is_spare_flop [expr {[lsearch -exact $flops $inst] >= 0}]
      if {$spare_seen ne "" && !$is_spare_flop && !$reported && [info exists scan(spare_tails)] && $scan(spare_tails)} {
        lappend problems "chain $chain passes from the spare flop $spare_seen to [$inst getName]"
        set reported 1
      }
      if {$is_spare_flop} {
        set spare_seen [$inst getName]
      }
      if {[[$inst getMaster] getName] eq $scan(lockup)} {
        set net [[$inst findITerm Q] getNet]
        continue
      }
      dict set chained [$inst getName] $chain
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} {
      lappend problems "chain $chain breaks after [expr {$last eq {} ? {its scan input} : [$last getName]}]"
    }
    if {$last ne "" && [string match $scan(no_chain_end) [$last getName]]} {
      lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
  }
  if {[llength $lengths]} {
    puts "check_spares: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
      lappend problems "chain lengths run from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
    }
  }
  set per_gate [dict create]
  foreach flop $flops {
    set name [$flop getName]
    if {![dict exists $chained $name]} {
      lappend problems "$name is on no chain"
    }
    set test [source_of [[$flop findITerm SE] getNet]]
    if {$test ne $scan(enable)} {
      lappend problems "$name has its scan enable on [expr {$test eq {} ? {no source} : $test}]"
    }
    set clock [source_of [[$flop findITerm CLK] getNet]]
    if {[source_inst $clock] eq "" || [source_inst $clock] ni $gates || [[$clock getMTerm] getName] ne "GCLK"} {
      lappend problems "$name is clocked from [expr {$clock eq {} ? {no gate} : $clock}], no spare clock gate"
    } else {
      dict incr per_gate [[$clock getInst] getName]
    }
  }
  foreach register $enables {
    if {![dict exists $chained [$register getName]]} {
      lappend problems "[$register getName] is on no chain"
    }
  }
  dict for {gate count} $per_gate {
    puts "check_spares: $gate clocks $count spare flops"
  }
  set problems
}

run_check dont_touch {
  set problems {}
  foreach inst [concat $logic $ties] {
    if {![$inst isDoNotTouch]} {
      lappend problems "[$inst getName] is not dont_touch"
    }
  }
  foreach inst [concat $flops $gates $enables] {
    if {[$inst isDoNotTouch]} {
      lappend problems "[$inst getName] is dont_touch, which stops the clock tree builder"
    }
  }
  set problems
}

# a cell with every input on a tie and no load is a spare by its wiring, whatever its name
run_check names {
  set problems {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    set inputs [signal_pins $inst INPUT]
    if {![llength $inputs]} continue
    set tied 1
    foreach iterm $inputs {
      set driver [driver_of [$iterm getNet]]
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $tie_masters} {
        set tied 0
        break
      }
    }
    if {!$tied} continue
    set open 1
    foreach output [signal_pins $inst OUTPUT] {
      set net [$output getNet]
      if {[llength [loads_of $net]] || ($net ne "NULL" && [llength [$net getBTerms]])} {
        set open 0
      }
    }
    if {$open} {
      lappend problems "[$inst getName] is wired as a spare but not named spare_*"
    }
  }
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set driver [driver_of $net]
      if {$driver ne "" && [string match spare_* [[$driver getInst] getName]] && [$driver getInst] ni $flops \
        && ![string match spare_* [$net getName]]} {
        lappend problems "net [$net getName] of [$inst getName] is not named spare_*"
      }
    }
  }
  set problems
}

finish
