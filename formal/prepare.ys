hierarchy -top emb_slice

# the RTL's own checks are not part of these proofs
chformal -remove t:$check a:src=*_checks.sv:* %d

# the lane groups, the SRAM models and the register block are cut, so their outputs are free in every cycle
cutpoint a:src=*lane_group.sv:* a:src=*lane.sv:* a:src=*row_max.sv:*
cutpoint a:src=*fakeram7_256x256.sv:* a:src=*fakeram7_64x256.sv:* a:src=*fakeregfile_128x64.sv:*
cutpoint a:src=*ctrl_regs.sv:* a:src=*reg_bridge.sv:* a:src=*ahb_slave.sv:*

# no output is checked, so only the logic behind the properties is kept
delete -output
memory -nomap
memory_map
opt_clean
opt -fast

# gated flip-flops are moved to clk with the gate's enable, so that the model has one clock
formalff -declockgate
opt_clean
select -assert-none t:$*dff* %ci:+[CLK] t:$*dff* %d w:clk %d

# an out-of-range part select reads x, which the model leaves free in every cycle
techmap t:$shiftx
setundef -anyseq
opt_clean
