# extraction of a routed database into a SPEF, in a session of its own: extract_parasitics orders
# each net's wires into chained paths with explicit zero extensions, which the router then reads as
# faults and the GDS stream draws without their end caps, so no stage extracts a database that it
# goes on to route or write
source flow/config.tcl
load_settings route
set_thread_count $threads
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $route(extraction_rules)
write_spef $::env(EXTRACT_SPEF)
