# functional constraints without the board's drive
# write_timing_model counts an input's driving cell into every arc that starts there, the clock
# port's too, so the driving cell is dropped while func.sdc is read and the top adds its own
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] func.sdc]
rename set_driving_cell {}
rename board_driving_cell set_driving_cell
