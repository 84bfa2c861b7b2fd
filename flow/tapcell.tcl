source flow/load.tcl
read_db $build/2_1_floorplan.odb

tapcell -distance $tapcell(distance) -tapcell_master $tapcell(master) -endcap_master $tapcell(master)

write_db $build/2_2_tapcell.odb
