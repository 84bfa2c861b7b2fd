source flow/load.tcl
read_db $build/3_2_stitch.odb
read_timing
estimate_parasitics -placement

# electrical repair, then setup; the scan enable is freed for the first, because repair
# leaves a net under case analysis unbuffered
unset_case_analysis [get_ports $scan(enable)]
buffer_ports
repair_design
set_case_analysis 0 [get_ports $scan(enable)]
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
global_connect

detailed_placement
optimize_mirroring

# legalization costs a few picoseconds, so repair once more in place
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin) -sequence "sizeup,swap,vt_swap"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $build/3_place.odb
