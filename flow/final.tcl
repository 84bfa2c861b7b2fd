source flow/load_corners.tcl
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_timing

load_settings final

# fillers only, one pair for each threshold implant: a decap's M1 obstruction can break spacing
# to routed pin access
filler_placement $final(fill)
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

# extraction; asap7 has one rule set, read at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $route(extraction_rules)
write_spef $build/6_final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/6_final.spef
}
report_stage final
