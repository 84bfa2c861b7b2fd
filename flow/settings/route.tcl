set route(signal_layers) M2-M7
set route(clock_layers) M5-M7
set route(adjustment) {M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set route(congestion_iterations) 50
set route(extraction_rules) $platform_dir/rcx_patterns.rules
set route(insertion_limit) 350
set route(setup_share) 10
# a 142 um input net read 263 ps with placement parasitics and 332 ps extracted (limit 320), so
# repair at global route keeps a fifth of the limit in hand
set route(slew_margin) 20
