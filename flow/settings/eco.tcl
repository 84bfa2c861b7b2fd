set eco(input) 5_2_route.odb
set eco(output) 5_3_eco.odb
set eco(setup_margin) 5
# sign-off read the last hold endpoints at FF within 0.5 ps of this session, and the project keeps
# 5 ps at every corner, so the round repairs to 8
set eco(hold_margin) 8
set eco(slew_margin) 10
set eco(setup_sequence) "sizeup,swap,vt_swap"
set eco(end_iteration) 10
