# one hold session of the post-route round: one mode at one corner alone, on the extracted parasitics
# of the round's input; port budgets count from the register nearest the mean clock arrival, which a
# session with both corners chooses for the two together (run D7: hold read +6.2 ps at FF in the round
# and +1.4 ps at sign-off, on an input port), so each session times its corner as sign-off does
set ::only_corner $::env(ECO_HOLD_CORNER)
source flow/load_corners.tcl
load_settings drt
load_settings eco
set_thread_count $drt(threads)
set mode $::env(ECO_HOLD_MODE)
set stage eco_hold_${mode}_$::only_corner

read_db $::env(ECO_HOLD_INPUT)
set ::clock_tree_built 1
# the parasitics come before the constraints, as at sign-off: the port budgets take their register
# from the clock arrivals when the constraints are read, and with the placement estimate instead of
# the extraction that register stood 7 ps later at FF (run D15: an input port read +4.5 ps here and
# -2.6 ps at sign-off); they are read again after, since the constraints' arrival lookup fixes each
# net's reduced model
read_spef -corner $::only_corner $::env(ECO_HOLD_SPEF)
switch $mode {
  func {
    read_timing constraints/func.sdc
  }
  shift {
    # as in the shift stage: scan_en held at 1 stops every clock gate in this timer
    read_timing constraints/shift.sdc
    unset_case_analysis [get_ports scan_en]
  }
  default {
    error "eco_hold: mode $mode is not func or shift"
  }
}
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
read_spef -corner $::only_corner $::env(ECO_HOLD_SPEF)
set block [ord::get_db_block]
report_stage ${stage}_before

source flow/eco_nets.tcl
set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

protect_clock_nets
global_route -start_incremental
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

# the round routes the whole layout again once anything changed, so the wires of changed nets go now
set changed 0
dict for {name pins} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
puts "$stage: $added cells added, $resized resized, $changed nets changed"
set counts [open $::env(ECO_HOLD_COUNTS) w]
puts $counts "$added $resized $changed"
close $counts

# timing of the repaired layout: new nets have no extracted parasitics until the round routes them
report_stage $stage
write_db $::env(ECO_HOLD_OUTPUT)
