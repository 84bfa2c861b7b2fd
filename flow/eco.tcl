source flow/load_corners.tcl
load_settings drt
load_settings eco
set_thread_count $drt(threads)

# a later round reads an earlier round's database, with its own margins
foreach {key name} {input ECO_INPUT output ECO_OUTPUT setup_margin ECO_SETUP_MARGIN hold_margin ECO_HOLD_MARGIN} {
  if {[info exists ::env($name)]} {
    set eco($key) $::env($name)
  }
}
# extracted parasitics, as the final stage and sign-off read them, from a session of its own
# (flow/extract.tcl: extraction reorders the wires of the database that it reads)
set spef $build/[file rootname $eco(output)]_input.spef
set ::env(EXTRACT_DB) $build/$eco(input)
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr

read_db $build/$eco(input)
set ::clock_tree_built 1
read_timing
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set block [ord::get_db_block]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $spef
}
report_stage eco_before

# pins, masters and places behind each net, to find the nets that the repair touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair on the routed layout; the router's guides follow the changes
protect_clock_nets
global_route -start_incremental
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(slew_margin)
repair_timing -setup -setup_margin $eco(setup_margin) -sequence $eco(setup_sequence) -skip_last_gasp
repair_timing -hold -hold_margin $eco(hold_margin)

# cells that kept their master are locked, so legalization moves only new and resized cells
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# wires of every net whose pins, masters or places changed are removed and routed again
set after [net_pins $block]
set rerouted 0
set changed {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend changed $name
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco: $added cells added, $resized resized, $rerouted nets changed"

# the router reads every net that has guides and reads faults in its own reloaded routing that it
# cannot mend (with the changed nets alone unrouted: 564 and then 449 violations in two passes of ten
# minutes), so once anything changed every signal wire is removed and the whole layout is routed again
# from the updated guides; with eco(route) set to "changed", the ECO's route (eco/route.tcl) routes the
# changed nets alone in a copy read from the DEF instead, and their wiring is spliced into this
# session's database, which keeps the module hierarchy
set route_changed [expr {[info exists eco(route)] && $eco(route) eq "changed"}]
if {$rerouted > 0 && $route_changed} {
  set stem [file rootname $eco(output)]
  set out [open $build/${stem}_cells.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    set rect [$inst getBBox]
    puts $out "$name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
  }
  close $out
  write_def $build/${stem}_edit.def

  # a net whose metal covers a new or resized cell on M1 or M2 is routed again with the changed
  # nets, because the copy only checks against the nets beside the change and cannot move one out
  # of the way of the cell's pins
  exec python3 eco/hold_nets.py crossing $build/${stem}_edit.def $build/${stem}_cells.txt \
    $build/${stem}_crossing.txt --lef $tech_lef >@ stdout 2>@ stderr
  set crossing 0
  foreach name [split [string trim [read [open $build/${stem}_crossing.txt]]] "\n"] {
    if {$name eq ""} continue
    odb::dbWire_destroy [[$block findNet $name] getWire]
    lappend changed $name
    incr crossing
  }
  if {$crossing > 0} {
    write_def $build/${stem}_edit.def
  }
  set out [open $build/${stem}_nets.txt w]
  puts $out [join [lsort $changed] "\n"]
  close $out

  set out [open $build/${stem}_windows.txt w]
  foreach name [lsort $changed] {
    set net [$block findNet $name]
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set rect [$term getBBox]
      puts $out "$name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
  }
  close $out

  set ::env(ECO_ROUTE_EDIT) ${stem}_edit
  set ::env(ECO_ROUTE_NETS) ${stem}_nets.txt
  set ::env(ECO_ROUTE_STEM) ${stem}_route
  set ::env(ECO_ROUTE_OUTPUT) ""
  set ::env(ECO_ROUTE_REPORT) eco_copy
  set ::env(ECO_ROUTE_WINDOWS) ${stem}_windows.txt
  exec openroad -no_init -no_splash -exit eco/route.tcl >@ stdout 2>@ stderr
  source $build/${stem}_route_wires.tcl
} elseif {$rerouted > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -droute_end_iter $eco(end_iteration) -output_drc $reports/eco_drc.rpt \
    -output_maze $build/[file rootname $eco(output)]_maze.log -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file $reports/eco_antennas.txt
write_db $build/$eco(output)

# the written database carries the copy's wiring on the changed nets and the edit's on every other
if {$rerouted > 0 && $route_changed} {
  write_def $build/${stem}.def
  exec python3 eco/hold_nets.py compare $build/${stem}_edit.def $build/${stem}_route_scratch.def \
    $build/${stem}.def $build/${stem}_nets.txt >@ stdout 2>@ stderr
}

# figures after the round, on extracted parasitics again; the database is written first, since
# extraction reorders its wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $route(extraction_rules)
set spef $build/[file rootname $eco(output)].spef
write_spef $spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $spef
}
report_stage eco
