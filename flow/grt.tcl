source flow/load_corners.tcl
read_db $build/4_3_fast.odb
set ::clock_tree_built 1
read_timing

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
# M2 and M3 carry the pin access, so wires are pushed up to keep detailed routing converging there
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $route(congestion_iterations) {*}$route(layer_args) \
  -congestion_report_file $reports/grt_congestion.rpt -verbose

# slew and hold with global-route parasitics, setup on the worst tenth of its endpoints only
estimate_parasitics -global_routing
report_stage grt_before_repair
protect_clock_nets
# slews that global route put under the limit came out up to 4% over it once extracted, so repair keeps a margin
repair_design -slew_margin $route(slew_margin) -cap_margin $route(slew_margin)
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns $route(setup_share) -skip_last_gasp
repair_timing -hold -hold_margin $cts(hold_margin)
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
report_stage grt
write_db $build/5_1_grt.odb
