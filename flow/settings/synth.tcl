set synth(top) emb_slice
set synth(period_ps) 1176
set synth(dff_lib) $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set synth(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set synth(tie_high) {TIEHIx1_ASAP7_75t_L H}
set synth(tie_low) {TIELOx1_ASAP7_75t_L L}
set synth(buffer) {BUFx2_ASAP7_75t_L A Y}
set synth(keep_min_cost) 400
