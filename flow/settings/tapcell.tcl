set tapcell(master) TAPCELL_ASAP7_75t_R
set tapcell(distance) 25
