source flow/config.tcl
source flow/settings/route.tcl
source flow/settings/drt.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set_thread_count $drt(threads)

foreach lef [concat [list $tech_lef] [kit_files lef {}] $macro_lefs] {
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
puts "eco route: $routed nets are routed nets in this copy"

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route(congestion_iterations) -congestion_report_file $reports/eco_congestion.rpt

# the nets near the change keep their wiring and get no guides, so that the router routes only the
# changed nets and checks them against those
foreach name [split [string trim [read [open $build/eco_2_near.txt]]] "\n"] {
  [$block findNet $name] clearGuides
}
detailed_route -droute_end_iter $drt(end_iteration) -output_drc $reports/eco_route_drc.rpt \
  -output_maze $build/eco_2_maze.log -drc_report_iter_step 5 -verbose 1
write_def $build/eco_2_scratch.def

# a fault on a changed net stops the stage; faults between unchanged nets are this copy's reading of
# wiring that the release signed off, and the comparison afterwards proves that the router left
# those nets alone
set changed [split [string trim [read [open $build/eco_nets.txt]]] "\n"]
set own 0
set other 0
set drc_file [open $reports/eco_route_drc.rpt]
while {[gets $drc_file line] >= 0} {
  if {![regexp {srcs:(.*)} $line -> sources]} continue
  set hit 0
  foreach source $sources {
    if {[regsub {^net:} $source {} name] && $name in $changed} {
      set hit 1
    }
  }
  if {$hit} {
    incr own
  } else {
    incr other
  }
}
close $drc_file
puts "eco route: $own faults on changed nets, $other between unchanged nets"
if {$own > 0} {
  error "eco route: the router left $own faults on changed nets, see $reports/eco_route_drc.rpt"
}
