# reports: path name, start and end cells (name patterns, or ref: and a master); empty is any
set report(paths) {
  loop      {ref:fakeregfile_128x64 *l1_*} {*w_word_q*}
  row_read  {ref:fakeram7_256x256}          {}
  row_lanes {}                              {*write_phases*}
  row_write {}                              {ref:fakeram7_256x256}
  reduction {}                              {*held_exp* *ev_exp* *side_exp* *ev_max*}
}
