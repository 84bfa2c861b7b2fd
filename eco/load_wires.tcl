source flow/config.tcl
set build $::env(FLOW_BUILD)
read_db $build/$::env(ECO_ROUTE_EDIT).odb
source $build/$::env(ECO_ROUTE_STEM)_wires.tcl
check_antennas -report_file $build/reports/$::env(ECO_ROUTE_REPORT)_antennas.txt
write_db $build/$::env(ECO_ROUTE_OUTPUT).odb
write_def $build/$::env(ECO_ROUTE_OUTPUT).def
