# hold alone is repaired here, at the fast corner alone, since port budgets count from a register
# that a two-corner session chooses for both corners together
set ::only_corner fast
source flow/load_corners.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1

# scan shift runs both trees on one test clock, so the bridge's crossings and the fabric's outputs get
# hold checks that the functional repair never sees; scan_en is left free, because held at 1 it stops
# every clock gate in this timer and leaves the gated registers untimed
read_timing constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage shift_before_repair

repair_hold $cts(hold_margin)

estimate_parasitics -placement
report_stage shift
write_db $build/4_2_shift.odb
