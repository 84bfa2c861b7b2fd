# one hold margin for every repair session: sign-off's 5 ps and 3 ps for the estimate before routing
set cts(hold_margin) 8

# sram clock window: each sram's branch is taken from the ungated net within reach that leaves the
# most of its input hold at FF, output hold at SS and input setup at SS over the repair margins
set cts(sram_window) 1
set cts(sram_passes) 2
set cts(sram_reach) 60.0
set cts(sram_gain) 1.0
set cts(sram_tap_reach) 10.0
set cts(sram_in_hold) $cts(hold_margin)
set cts(sram_out_hold) $cts(hold_margin)
set cts(sram_in_setup) $cts(setup_margin)
# T0 and T1 have two 25 fF clock pins on one branch, which a BUFx8 drove to 72 ps at SS; the other
# SRAMs keep BUFx8 branches, since BUFx12f on all seven (run D15) drew 193.0 uW against D7's 146.9 uW
# with BUFx8 on all seven, in idle as at load
set cts(sram_buffers) {fakeregfile_128x64 BUFx12f_ASAP7_75t_L}

# fabric tree delay, in HB4xp67 stages of about 55 ps at SS
set cts(fabric_cell) HB4xp67_ASAP7_75t_L
set cts(fabric_stage_ps) 55.0
set cts(fabric_stages) 6
set cts(fabric_offset) 0.0

# hold is repaired at the fast corner alone, in the shift and fast stages
set cts(tree_hold) 0

# far registers of one leaf more than 15 um apart get reach buffers of their own
set cts(reach_cluster) 15.0

# no dummy load cells in the tree: on run D7 they were 521 cells drawing 158.8 uW at full load and
# 30.2 uW in idle; without them (trial D14) the tree stage put the latest register 6.8 ps later (347.1
# ps at SS on placement parasitics) and left 694 hold endpoints at FF before repair against 643
set cts(dummy_load) 0

# the useful-skew step keeps every port register within 45 ps of the mean arrival at SS on placement
# parasitics, 13.8 ps inside the 58.8 ps (5% of the period) that sign-off allows on the routed layout:
# on run D15 the step moved misses/wpt_state_gate ahead of a delay buffer and left 12 port registers
# 64.8 ps before the mean at sign-off
set cts(skew_keep_ports) 45.0
