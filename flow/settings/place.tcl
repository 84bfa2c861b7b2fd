set place(density) 0.50
set place(sdc) constraints/func.sdc
set place(setup_margin) 10.0
