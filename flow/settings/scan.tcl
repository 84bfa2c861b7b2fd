set scan(chains) 16
set scan(flop_map) {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set scan(keep_plain) {*sync_q*}
set scan(no_chain_end) {*stage1_q*}
set scan(lockup) DLLx1_ASAP7_75t_L
set scan(buffers) {BUF* HB*}
set scan(enable) scan_en
set scan(in) scan_in
set scan(out) scan_out
