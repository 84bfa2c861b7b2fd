# core clock insertion delay on the routed layout at one kit corner (SS, TT or FF)
source flow/config.tcl
foreach stage {cts route} {
  load_settings $stage
}
set build $::env(FLOW_BUILD)
set corner $::env(CORNER)
set limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : $route(insertion_limit)}]
set clock core_clk

set groups {}
foreach lib [concat [lsort [kit_files lib $corner]] $macro_libs] {
  set group [regsub {_nldm_.*} [file tail $lib] ""]
  if {$group in $groups} continue
  lappend groups $group
  read_liberty $lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $place(sdc)
read_spef $build/6_final.spef

# sinks: register clock pins and the SRAM clock pins, never a clock gate
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $cts(macros)} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# latest rising arrival of the clock at a pin, in ps; empty where the clock does not reach it
proc late_arrival {pin clock} {
  set edge [[sta::find_clock $clock] time rise]
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
      set time [expr {([$path arrival] - $edge) * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

sta::worst_slack_cmd max
set count 0
set total 0.0
set worst ""
set earliest ""
foreach pin $sinks {
  set time [late_arrival $pin $clock]
  if {$time eq ""} continue
  incr count
  set total [expr {$total + $time}]
  if {$worst eq "" || $time > [lindex $worst 0]} {
    set worst [list $time [get_full_name $pin]]
  }
  if {$earliest eq "" || $time < [lindex $earliest 0]} {
    set earliest [list $time [get_full_name $pin]]
  }
}
if {$count == 0} {
  puts "insertion delay: $clock reaches no sink at $corner"
  exit 1
}
puts [format "insertion delay %s %s: %d sinks, latest %.1f ps at %s, earliest %.1f ps at %s, mean %.1f ps, limit %.1f ps" \
  $clock $corner $count {*}$worst {*}$earliest [expr {$total / $count}] $limit]
if {[lindex $worst 0] > $limit} {
  puts "insertion delay: FAIL at $corner, latest arrival [format %.1f [lindex $worst 0]] ps is over the limit of $limit ps"
  exit 1
}
puts "insertion delay: pass at $corner"
