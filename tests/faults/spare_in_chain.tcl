# deliberate test bug: the first spare flop of a chain's spare group swapped with the functional flop
# before it, so that a spare flop drives a functional flop's scan input; the chain keeps its length
set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "build/flow2/6_final.odb"}]
read_db $database
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc si_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set found 0
foreach first [$block getInsts] {
  if {![string match spare_*_flop [$first getName]]} continue
  set entry [[$first findITerm SI] getNet]
  set before [driver_of $entry]
  if {$before eq "NULL" || [string match spare_* [$before getName]] || [$before findITerm QN] eq "NULL"} continue
  set link [[$first findITerm QN] getNet]
  set second [si_load $link]
  if {$second eq "NULL" || ![string match spare_*_flop [$second getName]]} continue
  set upstream [[$before findITerm SI] getNet]
  if {$upstream eq "NULL"} continue
  # upstream -> before -> first -> second becomes upstream -> first -> before -> second
  foreach {inst net} [list $before $link $first $upstream $second $entry] {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $net
  }
  puts "spare_in_chain: [$first getName] now drives the scan input of [$before getName]"
  set found 1
  break
}
if {!$found} {
  error "spare_in_chain: no spare group after a functional flop in $database"
}
write_db $database
