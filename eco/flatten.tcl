source flow/load.tcl

read_lef $tech_lef
foreach lef [concat [kit_files lef {}] $macro_lefs] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $synth(top)
write_verilog $build/1_synth_flat.v
