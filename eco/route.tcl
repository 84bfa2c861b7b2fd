# the nets that the ECO did not change are held as special wiring in a session read from the DEF,
# because the router otherwise rips up and reroutes neighbours across the whole die (its first pass
# over the edited database took 45 minutes); only the changed nets get guides and wires
source flow/config.tcl
source flow/settings/route.tcl
source flow/settings/drt.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set_thread_count $drt(threads)

set lefs [concat [list $tech_lef] [kit_files lef {}] $macro_lefs]
exec python3 eco/hold_nets.py hold $build/eco_1_edit.def $build/eco_nets.txt $build/eco_2_held.def \
  --lef $tech_lef >@ stdout 2>@ stderr
foreach lef $lefs {
  read_lef $lef
}
read_def $build/eco_2_held.def
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr routed
  }
}
puts "eco route: $routed nets to route"

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route(congestion_iterations) -congestion_report_file $reports/eco_congestion.rpt
detailed_route -droute_end_iter $drt(end_iteration) -output_drc $reports/eco_route_drc.rpt \
  -output_maze $build/eco_2_maze.log -drc_report_iter_step 5 -verbose 1
if {[file exists $reports/eco_route_drc.rpt] && [file size $reports/eco_route_drc.rpt] > 0} {
  error "eco route: the router left violations, see $reports/eco_route_drc.rpt"
}
write_def $build/eco_2_scratch.def

# the changed nets' wiring goes into the edited database, in a session of its own
exec python3 eco/hold_nets.py wires $build/eco_2_scratch.def $build/eco_nets.txt $build/eco_2_wires.tcl >@ stdout 2>@ stderr
exec openroad -no_init -no_splash -exit eco/load_wires.tcl >@ stdout 2>@ stderr
exec python3 eco/hold_nets.py compare $build/eco_1_edit.def $build/eco_2_scratch.def $build/eco_2_route.def \
  $build/eco_nets.txt >@ stdout 2>@ stderr
