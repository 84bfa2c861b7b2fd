yosys -import
source flow/config.tcl

set build $::env(FLOW_BUILD)
set lanes $::env(LANES)
set cell_libs [kit_files lib SS]

# cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --keep-hierarchy --top $synth(top) -G LANES=$lanes --compat=vcs --ignore-assertions {*}$::env(FLOW_SLANG_ARGS) {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $synth(top)

# coarse synthesis, keeping the larger modules apart
set fast_carry $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $synth(top) -run :fine -extra-map $fast_carry
setattr -mod -set gate_cost_equivalent 1 =A:liberty_cell
keep_hierarchy -min_cost $synth(keep_min_cost)
synth -top $synth(top) -flatten -run coarse:fine -extra-map $fast_carry
synth -top $synth(top) -run fine: -noabc -extra-map $fast_carry
chformal -remove
delete t:\$print
renames -wire
opt -purge

# latches are reported, then mapped so that the netlist stays complete
tee -o $build/1_synth_latches.txt select -list t:\$_DLATCH_*
techmap -map $platform_dir/yoSys/cells_latch_L.v

# flops onto DFFHQN, which has a scan twin
set dont_use {}
foreach pattern $synth(dont_use) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $synth(dff_lib) {*}$dont_use
opt
setundef -zero

set liberty {}
foreach lib $cell_libs {
  lappend liberty -liberty $lib
}
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell [lindex $synth(buffer) 0]"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$dont_use -constr $build/abc.constr -D $synth(period_ps)

splitnets
opt_clean -purge
hilomap -hicell {*}$synth(tie_high) -locell {*}$synth(tie_low)
insbuf -buf {*}$synth(buffer)

# reports
set area_libs {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend area_libs -liberty $lib
}
tee -o $build/1_synth_check.txt check
tee -o $build/1_synth_stat.txt stat -top $synth(top) {*}$area_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
