source flow/load_corners.tcl
load_settings drt
set_thread_count $drt(threads)
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_timing

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
detailed_route -droute_end_iter $drt(end_iteration) -output_drc $reports/route_drc.rpt \
  -output_maze $build/5_2_maze.log -drc_report_iter_step 5 -verbose 1

# the technology LEF has no antenna rules and the library no diode, so antennas are counted, not repaired
check_antennas -report_file $reports/route_antennas.txt

report_design_area
write_db $build/5_2_route.odb
