# core clock
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

source [file join [file dirname [info script]] common.tcl]

# scan shift is off in functional mode; the shift mode times the scan paths
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# update stream
set stream_in [get_ports {s_upd_tvalid s_upd_tdata[*] s_upd_tuser[*] s_upd_tlast}]
set_input_delay {*}$core -max 530 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 530 [get_ports s_upd_tready]
set_output_delay {*}$core -min 0 [get_ports s_upd_tready]

# dma links
set link_in [get_ports {miss_ready fill_valid fill_data[*] fill_side[*] wb_ready}]
set link_out [get_ports {miss_valid miss_data[*] miss_side[*] fill_ready wb_valid wb_data[*] wb_side[*]}]
set_input_delay {*}$core -max 590 $link_in
set_input_delay {*}$core -min 0 $link_in
set_output_delay {*}$core -max 590 $link_out
set_output_delay {*}$core -min 0 $link_out

# scan ports
set scan_budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max $scan_budget $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# ahb-lite
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max 1000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports hresetn]

# both resets are asynchronous inputs that reach only the two flip-flops of their
# reset_sync, so their inputs are bounded by one core period and have no hold check
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# the clocks are asynchronous and every crossing is synchronized by sync_2ff or held
# stable under a synchronized request, so crossings are bounded instead of timed
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
