proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database [setting RECOVERY_DB ""]
set power [setting RECOVERY_POWER ""]
set report [setting RECOVERY_REPORT ""]
set hold_limit [setting RECOVERY_HOLD_MAX 3000]
set area_limit [setting RECOVERY_AREA_MAX 7720]
set load_limit [setting RECOVERY_LOAD_MAX 9.97]
set idle_limit [setting RECOVERY_IDLE_MAX 1.418]
set ratio_limit [setting RECOVERY_RATIO_MAX 15.0]
# a fault entry judges the one figure that its fault breaks
set judged [setting RECOVERY_FIGURES "hold area load idle ratio"]

set lines {}
proc fail {message} {
  global lines report
  lappend lines "recovery: FAIL, $message"
  foreach line $lines {
    puts $line
  }
  if {$report ne ""} {
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
  }
  exit 1
}

foreach {name value} [list RECOVERY_HOLD_MAX $hold_limit RECOVERY_AREA_MAX $area_limit RECOVERY_LOAD_MAX $load_limit \
  RECOVERY_IDLE_MAX $idle_limit RECOVERY_RATIO_MAX $ratio_limit] {
  if {![string is double -strict $value]} {
    fail "$name is '$value', not a number"
  }
}
# the power report is read only when a power figure is judged, so that the hold-cell and area figures
# stand on the database alone
set power_judged [expr {[llength [lsearch -all -inline -regexp $judged {^(load|idle|ratio)$}]] > 0}]
set inputs [list RECOVERY_DB $database]
if {$power_judged} {
  lappend inputs RECOVERY_POWER $power
}
foreach {name path} $inputs {
  if {$path eq ""} {
    fail "$name is not set"
  }
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# standard-cell power at full load and in idle, from the power ratio report
if {$power_judged} {
  set channel [open $power r]
  set text [read $channel]
  close $channel
  foreach activity {load idle} {
    if {![regexp -line "^$activity\\s+(\[0-9.\]+) mW standard cells" $text -> value] || ![string is double -strict $value]} {
      fail "$power has no '$activity ... mW standard cells' line"
    }
    set power_mw($activity) $value
  }
  if {$power_mw(load) <= 0} {
    fail "$power gives no load power"
  }
}

# hold cells by name; standard cells are every instance but macros, fillers, taps, decaps and spares,
# which is the count and area that sign-off reports as placed_cells and cell_area_um2
if {[catch {read_db $database} message]} {
  fail "$database: $message"
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set hold 0
set cells 0
set spares 0
set area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {(^|/)hold[0-9]+$} $name]} {
    incr hold
  }
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]] \
    || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  if {[regexp {(^|/)spare_} $name]} {
    incr spares
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
if {$cells == 0} {
  fail "$database holds no standard cells"
}

set failed 0
proc figure {key label value limit unit detail} {
  global lines failed judged
  if {$key ni $judged} {
    lappend lines [string trimright "$label: not judged, $value$unit, limit $limit$unit $detail"]
  } elseif {$value <= $limit} {
    lappend lines [string trimright "$label: pass, $value$unit, limit $limit$unit $detail"]
  } else {
    lappend lines [string trimright "$label: FAIL, $value$unit over the limit of $limit$unit $detail"]
    set failed 1
  }
}
if {$power_judged} {
  lappend lines "recovery figures of $database and $power"
} else {
  lappend lines "recovery figures of $database (power not judged, its report not read)"
}
figure hold "hold cells" $hold $hold_limit " cells" ""
figure area "standard-cell area" [format %.5f $area] $area_limit " um2" "($cells cells, $spares spares left out)"
if {$power_judged} {
  set ratio [expr {100.0 * $power_mw(idle) / $power_mw(load)}]
  figure load "load power" [format %.3f $power_mw(load)] $load_limit " mW" "(standard cells at TT)"
  figure idle "idle power" [format %.3f $power_mw(idle)] $idle_limit " mW" "(standard cells at TT)"
  figure ratio "idle to load" [format %.2f $ratio] $ratio_limit % ""
}
lappend lines "recovery: [expr {$failed ? "FAIL" : "pass"}]"

foreach line $lines {
  puts $line
}
if {$report ne ""} {
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
}
exit $failed
