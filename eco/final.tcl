source flow/load_corners.tcl
read_db $build/eco_2_route.odb
set ::clock_tree_built 1
read_timing

global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# extraction as in the release's final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $route(extraction_rules)
write_spef $build/6_final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/6_final.spef
}
report_stage final

# the changed endpoints, at the slow corner for setup and the fast one for hold
# database names escape their brackets, so the pins are found by name rather than by pattern
set endpoints {}
foreach name [split [string trim [read [open $build/eco_endpoints.txt]]] "\n"] {
  lappend endpoints [sta::find_pin $name]
}
set slow [lindex [dict keys $corners] 0]
set fast [lindex [dict keys $corners] end]
report_checks -path_delay max -scenes $slow -to $endpoints -group_path_count 10 \
  -format full_clock_expanded -digits 1 > $reports/eco_endpoints_setup.txt
report_checks -path_delay min -scenes $fast -to $endpoints -group_path_count 10 \
  -format full_clock_expanded -digits 1 > $reports/eco_endpoints_hold.txt
