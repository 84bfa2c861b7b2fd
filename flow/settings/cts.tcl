# slow corner for setup, fast corner for hold; the SRAMs have only a typical view, read at both
set corners {slow SS fast FF}

set cts(root_buffer) BUFx12f_ASAP7_75t_L
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(wire_layer) M5
set cts(cluster_size) 20
set cts(cluster_diameter) 25
set cts(buffer_distance) 60
set cts(trim_tolerance) 5.0
set cts(trim_passes) 1
set cts(trim_cap) 10.0
set cts(skew_passes) 3
set cts(skew_gain) 5.0
set cts(leaf_offset) 10.0
set cts(leaf_reach) 30.0
set cts(reach_buffer) BUFx4_ASAP7_75t_L
set cts(macros) {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64}
set cts(setup_margin) 10
set cts(hold_margin) 14
set cts(sram_buffer) BUFx8_ASAP7_75t_L
set cts(sram_buffer_offset) 3.0
set cts(sram_stages) 2
