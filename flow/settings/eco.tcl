set eco(input) 5_2_route.odb
set eco(output) 5_3_eco.odb
set eco(setup_margin) 5
set eco(hold_margin) 5
set eco(slew_margin) 10
set eco(setup_sequence) "sizeup,swap,vt_swap"
set eco(end_iteration) 10
