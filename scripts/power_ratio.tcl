source flow/config.tcl
set_thread_count 2
suppress_message STA 1212
set build $::env(FLOW_BUILD)
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set netlist [setting POWER_NETLIST $build/6_final.v]
set spef [setting POWER_SPEF $build/6_final.spef]
set activity_dir [setting POWER_ACTIVITY_DIR build/gatesim]
set work [setting POWER_WORK build/views/power]
set limit [setting POWER_LIMIT 15.0]
set min_annotated [setting POWER_MIN_ANNOTATED 95.0]
set reports $build/reports
file mkdir $reports $work

# start and end in ns and the scope, as "start 1000.0" lines, or all three on one line
proc read_window {path} {
  set channel [open $path r]
  set text [string map {"," " " "=" " " ":" " "} [read $channel]]
  close $channel
  set window [dict create]
  foreach {all key value} [regexp -all -inline -line {^\s*(start|end|scope)\s+(\S+)} $text] {
    dict set window $key $value
  }
  if {[dict size $window] == 0 && [regexp {^\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)(?:\s+(\S+))?\s*$} $text -> start end scope]} {
    dict set window start $start
    dict set window end $end
    if {$scope ne ""} {
      dict set window scope $scope
    }
  }
  foreach key {start end} {
    if {![dict exists $window $key] || ![string is double -strict [regsub {ns$} [dict get $window $key] ""]]} {
      error "$path gives no $key time in ns"
    }
    dict set window $key [regsub {ns$} [dict get $window $key] ""]
  }
  if {[dict get $window end] <= [dict get $window start]} {
    error "$path: the window ends before it starts"
  }
  return $window
}

# activity files, their windows and scopes, checked before the design is loaded
set activities [dict create]
foreach activity {load idle} {
  set vcd [setting POWER_[string toupper $activity]_VCD $activity_dir/activity_$activity.vcd]
  set window_file [setting POWER_[string toupper $activity]_WINDOW [file rootname $vcd].window]
  foreach path [list $vcd $window_file] {
    if {![file exists $path]} {
      puts "power ratio: FAIL, $path is missing"
      exit 1
    }
  }
  set window [read_window $window_file]
  set scope [setting POWER_SCOPE [expr {[dict exists $window scope] ? [dict get $window scope] : ""}]]
  if {$scope eq ""} {
    puts "power ratio: FAIL, $window_file names no scope and POWER_SCOPE is not set"
    exit 1
  }
  dict set activities $activity [list $vcd $window [string map {. /} $scope]]
}

read_lef $tech_lef
foreach lef [concat [kit_files lef TT] $macro_lefs] {
  read_lef $lef
}
set groups {}
foreach lib [concat [lsort [kit_files lib TT]] $macro_libs] {
  set group [regsub {_nldm_.*} [file tail $lib] ""]
  if {$group in $groups} continue
  lappend groups $group
  read_liberty $lib
}
read_verilog $netlist
link_design emb_slice
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set macro_cells {}
foreach master $macro_masters {
  lappend macro_cells {*}[get_cells -quiet -filter "ref_name == $master" *]
}
if {![llength $macro_cells]} {
  puts "power ratio: FAIL, $netlist holds none of the macros $macro_masters"
  exit 1
}

# copy of a vcd that holds only the window: the values at its start, then its changes
# it runs in awk, because a tcl loop over a gate-level vcd of a few GB takes over an hour
# instance names of the flat netlist hold '/', which the vcd reader takes for hierarchy, so it is escaped
set window_program {
BEGIN { phase = 0 }
phase == 0 {
  if ($1 == "$scope" && $3 ~ /\//) {
    gsub(/\//, "\\/", $3)
  }
  print
  if (index($0, "$timescale")) {
    timing = 1
  }
  if (timing) {
    scale = scale " " $0
    if (index($0, "$end")) {
      timing = 0
    }
  }
  if (index($0, "$enddefinitions")) {
    if (!match(scale, /\$timescale[ \t]*[0-9]+[ \t]*[munpf]?s/)) {
      print "no timescale" > "/dev/stderr"
      failed = 1
      exit 1
    }
    unit = substr(scale, RSTART + 10, RLENGTH - 10)
    gsub(/[ \t]/, "", unit)
    number = unit + 0
    sub(/^[0-9]+/, "", unit)
    tick = number * (unit == "s" ? 1e9 : unit == "ms" ? 1e6 : unit == "us" ? 1e3 : unit == "ns" ? 1 : unit == "ps" ? 1e-3 : 1e-6)
    start = int(start_ns / tick + 0.5)
    end = int(end_ns / tick + 0.5)
    phase = 1
  }
  next
}
phase == 1 {
  first = substr($0, 1, 1)
  if (first == "#") {
    time = substr($0, 2) + 0
    if (time > start) {
      print "#" start
      print "$dumpvars"
      for (id in value) {
        print value[id]
      }
      print "$end"
      phase = 2
    }
  } else if (first ~ /[01xzXZ]/) {
    value[substr($0, 2)] = $0
  } else if (first ~ /[bBrR]/) {
    value[$2] = $0
  }
  if (phase == 1) {
    next
  }
}
phase == 2 {
  if (substr($0, 1, 1) == "#") {
    time = substr($0, 2) + 0
    if (time >= end) {
      done = 1
      exit 0
    }
  }
  print
}
END {
  if (failed) {
    exit 1
  }
  if (phase < 2) {
    printf "the file ends at %.1f ns, before the window starts\n", time * tick > "/dev/stderr"
    exit 1
  }
  if (!done && time < end) {
    printf "the file ends at %.1f ns, before the window ends\n", time * tick > "/dev/stderr"
    exit 1
  }
  print "#" end
}
}

# annotated share of all pins, clock pins included, from the reader's own count
proc annotated_share {} {
  with_output_to_variable text {
    report_activity_annotation
  }
  set annotated 0
  set missing 0
  foreach {all origin count} [regexp -all -inline -line {^\s*(\S+)\s+([0-9]+)\s*$} $text] {
    if {$origin eq "unannotated"} {
      set missing $count
    } elseif {$origin eq "vcd"} {
      set annotated $count
    }
  }
  if {$annotated + $missing == 0} {
    error "no pins in the activity report"
  }
  return [list $annotated [expr {$annotated + $missing}]]
}


# POWER_SPLIT=1: each activity's standard-cell power by cell class as well, into power_split.txt; the
# classes follow the flow's instance names (tree buffers by prefix, hold cells, spares) and masters
set split [setting POWER_SPLIT 0]
proc cell_class {name master} {
  set leaf [regsub {^.*/} $name ""]
  foreach {pattern class} {spare_gate_* spare_gate spare_enable* spare_enable spare_*_flop spare_flop spare_* spare_logic} {
    if {[string match $pattern $leaf]} {
      return $class
    }
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    return register
  }
  if {[regexp {^(DLL|DHL)} $master]} {
    return latch
  }
  foreach {pattern class} {hold* hold clkload* tree_dummy_load delaybuf_* tree_delay clkbuf_sram_* tree_sram
    clkbuf_reach_* tree_reach clkbuf_leaf_* tree_leaf fabric_delay_* tree_fabric clkbuf_* tree_upper} {
    if {[string match $pattern $leaf]} {
      return $class
    }
  }
  return logic
}
proc power_split {activity channel} {
  set sums [dict create]
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $::macro_masters} continue
    set class [cell_class [get_full_name $cell] $master]
    set power [lrange [sta::instance_power $cell [sta::cmd_scene]] 0 3]
    if {![dict exists $sums $class]} {
      dict set sums $class [list 0 0.0 0.0 0.0 0.0]
    }
    dict set sums $class [list [expr {[lindex [dict get $sums $class] 0] + 1}] \
      {*}[lmap sum [lrange [dict get $sums $class] 1 end] part $power {expr {$sum + $part}}]]
  }
  foreach class [lsort [dict keys $sums]] {
    lassign [dict get $sums $class] count internal switching leakage total
    puts $channel [format "%-4s %-16s %6d cells %8.1f uW (internal %7.1f, switching %7.1f, leakage %6.1f)" \
      $activity $class $count [expr {$total * 1e6}] [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$leakage * 1e6}]]
  }
}
if {$split} {
  set split_channel [open $reports/power_split.txt w]
}
set lines {}
set failures {}
set results [dict create]
foreach activity {load idle} {
  lassign [dict get $activities $activity] vcd window scope

  # activity of the previous file must not carry over
  foreach pin [get_pins -hierarchical *] {
    sta::unset_power_pin_activity $pin
  }
  foreach port [get_ports *] {
    sta::unset_power_pin_activity [sta::get_port_pin $port]
  }
  if {[lindex [annotated_share] 0] != 0} {
    puts "power ratio: FAIL, activity of the previous file is still annotated"
    exit 1
  }

  set windowed $work/activity_${activity}_window.vcd
  if {[catch {exec awk -v start_ns=[dict get $window start] -v end_ns=[dict get $window end] $window_program $vcd > $windowed} message]} {
    puts "power ratio: FAIL, $vcd: $message"
    exit 1
  }
  read_vcd -scope $scope $windowed
  file delete $windowed
  lassign [annotated_share] annotated pins
  set share [expr {100.0 * $annotated / $pins}]

  # standard cells are every instance but the macros, clock tree and gates included
  set design [sta::design_power [sta::cmd_scene]]
  set power [lrange $design 0 3]
  foreach cell $macro_cells {
    set power [lmap sum $power part [sta::instance_power $cell [sta::cmd_scene]] {expr {$sum - $part}}]
  }
  lassign $power internal switching leakage total
  dict set results $activity [expr {$total * 1e3}]
  set clock_mw [expr {[lindex $design 15] * 1e3}]
  set macro_mw [expr {([lindex $design 3] - $total) * 1e3}]
  if {$split} {
    power_split $activity $split_channel
  }
  lappend lines [format "%-4s %8.3f mW standard cells (internal %.3f, switching %.3f, leakage %.3f, clock tree and gates %.3f), %d macros %.3f mW left out" \
    $activity [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $clock_mw [llength $macro_cells] $macro_mw]
  lappend lines [format "     %s, %.1f to %.1f ns, scope %s, %d of %d pins annotated (%.1f%%)" \
    $vcd [dict get $window start] [dict get $window end] $scope $annotated $pins $share]
  if {$share < $min_annotated} {
    lappend failures [format "%s annotates %.1f%% of the pins, below %.1f%%" $vcd $share $min_annotated]
  }
}

if {$split} {
  close $split_channel
}
set ratio [expr {100.0 * [dict get $results idle] / [dict get $results load]}]
lappend lines [format "idle to load %.2f%%, limit %.1f%%" $ratio $limit]
if {$ratio > $limit} {
  lappend failures [format "idle power is %.2f%% of load, over the limit of %.1f%%" $ratio $limit]
}
if {[llength $failures]} {
  foreach failure $failures {
    lappend lines "power ratio: FAIL, $failure"
  }
} else {
  lappend lines "power ratio: pass"
}
set channel [open $reports/power_ratio.txt w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
exit [expr {[llength $failures] > 0}]
