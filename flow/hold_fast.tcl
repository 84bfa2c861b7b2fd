# port budgets count from the register nearest the mean clock arrival; with both corners in one
# session that register is chosen for the two together, and at FF it stood 16 ps after the mean, so
# input hold read 16 ps better here than at sign-off, where each corner is timed alone; this stage
# repairs hold with the fast corner alone, as sign-off reads it
set ::only_corner fast
source flow/load_corners.tcl
read_db $build/4_2_shift.odb
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement
report_stage fast_before_repair

repair_hold $cts(hold_margin)

estimate_parasitics -placement
report_stage fast
write_db $build/4_3_fast.odb
