source flow/load.tcl
read_db $build/2_4_scan.odb
read_timing

global_placement -timing_driven -density $place(density)

write_db $build/3_1_global.odb
