# one test clock drives both clock ports
create_clock -name scan_clk -period 10000 [get_ports {clk hclk}]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source [file join [file dirname [info script]] common.tcl]

# scan shift holds every flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set test [at_mean_arrival scan_clk]

# every port
set budget [expr {0.4 * [get_property [get_clocks scan_clk] period]}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {rst_n hresetn}} {
    lappend inputs $port
  }
}
set_input_delay {*}$test -max $budget $inputs
set_input_delay {*}$test -min 0 $inputs
set_output_delay {*}$test -max $budget [all_outputs]
set_output_delay {*}$test -min 0 [all_outputs]

# both resets are asynchronous inputs that reach only the two flip-flops of their reset_sync, so their
# inputs are bounded by one core period and have no hold check
set_input_delay {*}$test 0 [get_ports {rst_n hresetn}]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
