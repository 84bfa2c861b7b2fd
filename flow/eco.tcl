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

# a variant may repair hold first in sessions of one mode at one corner alone (flow/eco_hold.tcl), each
# on these parasitics and each routing its changes globally; this session then repairs slew, setup
# and what hold is left with both corners
set input $build/$eco(input)
set hold_changed 0
if {[info exists eco(hold_sessions)]} {
  set index 0
  foreach {mode corner} $eco(hold_sessions) {
    set output $build/[file rootname $eco(output)]_hold_$index.odb
    set counts $build/[file rootname $eco(output)]_hold_$index.txt
    set ::env(ECO_HOLD_MODE) $mode
    set ::env(ECO_HOLD_CORNER) $corner
    set ::env(ECO_HOLD_INPUT) $input
    set ::env(ECO_HOLD_OUTPUT) $output
    set ::env(ECO_HOLD_SPEF) $spef
    set ::env(ECO_HOLD_COUNTS) $counts
    exec openroad -no_init -no_splash -exit flow/eco_hold.tcl >@ stdout 2>@ stderr
    set file [open $counts]
    lassign [gets $file] added resized changed
    close $file
    incr hold_changed $changed
    set input $output
    incr index
  }
}

read_db $input
set ::clock_tree_built 1
# eco(spef_first): the parasitics before the constraints as well, as sign-off reads them, so that the
# port budgets take their register from extracted clock arrivals
if {[info exists eco(spef_first)] && $eco(spef_first)} {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
}
read_timing
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set block [ord::get_db_block]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $spef
}
report_stage eco_before

source flow/eco_nets.tcl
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
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco: $added cells added, $resized resized, $rerouted nets changed"

# the router reads every net that has guides and reads faults in its own reloaded routing that it
# cannot mend (with the changed nets alone unrouted: 564 and then 449 violations in two passes of ten
# minutes), so once anything changed every signal wire is removed and the whole layout is routed again
# from the updated guides
if {$rerouted > 0 || $hold_changed > 0} {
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
