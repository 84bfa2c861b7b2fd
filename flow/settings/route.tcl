set route(signal_layers) M2-M7
set route(clock_layers) M5-M7
set route(adjustment) {M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set route(congestion_iterations) 50
# layer assignment otherwise keeps long nets on M2 to M4 to save vias, at two to four times the
# resistance of M6 and M7 (a 194 ps stage on a tag-loop net)
set route(layer_args) -resistance_aware
set route(extraction_rules) $platform_dir/rcx_patterns.rules
set route(insertion_limit) 350
set route(setup_share) 10
# a 142 um input net read 263 ps with placement parasitics and 332 ps extracted (limit 320), so
# repair at global route keeps a fifth of the limit in hand
set route(slew_margin) 20
