# Probe of the runs record "Spare flip-flops against equivalence", not a flow stage: a copy of a final database with the spare
# flip-flops taken off the chains. MODE=cut moves each functional scan input that a spare flop drives
# to the net that enters that run of spare flops; MODE=nospare does so for every spare flop and then
# removes every spare_* cell. IN_DB and OUT_DB name the databases.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set mode $::env(MODE)
proc is_spare {inst} { string match spare_* [$inst getName] }
# a spare flop's chain input net
proc chain_in {flop} { [$flop findITerm SI] getNet }
set flops {}
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [string match *_flop [$inst getName]]} { lappend flops $inst }
}
set moved 0
foreach f $flops {
  set out [[$f findITerm QN] getNet]
  # loads outside the spares
  set outside {}
  foreach t [$out getITerms] {
    if {[$t isInputSignal] && ![is_spare [$t getInst]]} { lappend outside $t }
  }
  if {$mode eq "nospare" || [llength $outside]} {
    # walk back along spare flops to the first non-spare source net
    set in [chain_in $f]
    while {1} {
      set drv NULL
      foreach t [$in getITerms] { if {[$t isOutputSignal]} { set drv [$t getInst] } }
      if {$drv ne "NULL" && [is_spare $drv] && [string match *_flop [$drv getName]]} {
        set in [chain_in $drv]
      } else { break }
    }
    set targets [expr {$mode eq "nospare" ? [lmap t [$out getITerms] {expr {[$t isInputSignal] ? $t : [continue]}}] : $outside}]
    foreach t $targets {
      if {[is_spare [$t getInst]] && $mode ne "nospare"} continue
      $t disconnect
      $t connect $in
      incr moved
    }
  }
}
puts "moved $moved chain inputs"
if {$mode eq "nospare"} {
  set n 0
  foreach net [$block getNets] { $net setDoNotTouch 0 }
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} { $inst setDoNotTouch 0; odb::dbInst_destroy $inst; incr n }
  }
  puts "removed $n spare cells"
}
write_db $::env(OUT_DB)
