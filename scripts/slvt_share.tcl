set build $::env(FLOW_BUILD)
set database [expr {[info exists ::env(SLVT_DB)] ? $::env(SLVT_DB) : "$build/6_final.odb"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 35.0}]
set reports $build/reports
file mkdir $reports
read_db $database

# standard cells by threshold flavour; taps, fillers, decaps and macros are left out
set flavours {L LVT R RVT SL SLVT}
set counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set physical 0
set macros 0
set unknown [dict create]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr unknown $name
    continue
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set lines {}
lappend lines [format "slvt share of %s: %d standard cells, %d physical cells and %d macros left out" $database $total $physical $macros]
foreach {flavour label} $flavours {
  set count [dict get $counts $flavour]
  lappend lines [format "  %-4s %7d cells %6.1f%%  %9.1f um2" $label $count [expr {$total ? 100.0 * $count / $total : 0.0}] [dict get $areas $flavour]]
}
set failures {}
if {[dict size $unknown]} {
  lappend failures "cells of no known flavour: [dict keys $unknown]"
}
if {$total == 0} {
  lappend failures "no standard cells in the database"
  set share 0.0
} else {
  set share [expr {100.0 * [dict get $counts SL] / $total}]
}
if {$share > $limit} {
  lappend failures [format "%.1f%% of the cells are SLVT, over the limit of %.1f%%" $share $limit]
}
if {[llength $failures]} {
  foreach failure $failures {
    lappend lines "slvt share: FAIL, $failure"
  }
} else {
  lappend lines [format "slvt share: pass, %.1f%% of the cells are SLVT, limit %.1f%%" $share $limit]
}

set channel [open $reports/slvt_share.txt w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
exit [expr {[llength $failures] > 0}]
