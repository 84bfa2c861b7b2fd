source flow/config.tcl
set build $::env(FLOW_BUILD)
foreach lef [concat [list $tech_lef] [kit_files lef {}] $macro_lefs] {
  read_lef $lef
}
read_def $build/eco_2_route.def
check_antennas -report_file $build/reports/eco_antennas.txt
write_db $build/eco_2_route.odb
