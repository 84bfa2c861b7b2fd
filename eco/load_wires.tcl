source flow/config.tcl
set build $::env(FLOW_BUILD)
read_db $build/eco_1_edit.odb
source $build/eco_2_wires.tcl
check_antennas -report_file $build/reports/eco_antennas.txt
write_db $build/eco_2_route.odb
write_def $build/eco_2_route.def
