# spare cells
set spare(pitch) 25.0
set spare(north_pitch) 12.5
set spare(north_units) {ahb bridge regs tags misses}
set spare(min_free) 0.25

# a tile joins the north grid where the control units hold 40% of its cells, below the majority
# that the spare check asks for, so that detailed placement cannot move a tile out of the grid
set spare(north_share) 0.40

set spare(mix) {
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
  INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
}
set spare(flop) SDFHx1_ASAP7_75t_L
set spare(gate) ICGx1_ASAP7_75t_L
set spare(tie_low) TIELOx1_ASAP7_75t_L
set spare(tie_high) TIEHIx1_ASAP7_75t_L
set spare(clock) clk

# every spare gate toggles its clock pin in idle, so one gate serves up to this many flops; gates of 28
# (four tiles of 20 and 21 flops, trial D13) put the latest spare flop at 365.1 ps at SS in the tree
# stage, over the 330 ps margin of the insertion delay
set spare(gate_flops) 10

# the gates' enable comes from a scan flop that holds a tie-high, because the timer takes a tie-low
# there for a constant, even with the test enable high, and stops the clock at the gate; the spare
# flops were then unclocked in both modes and the chain inputs after them unconstrained
set spare(enable) register

set scan(order) group
set scan(group_band) 20.0

# each spare gate's flops end a chain, so that no spare flop drives a functional flop's scan input
set scan(spare_tails) 1
set scan(spare_gates) spare_gate_*
