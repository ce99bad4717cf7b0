source flow/common.tcl
read_db $build/$::env(EXTRACT_STAGE).odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# A session that extracts rewrites the database's wires in an order that the detailed router then
# cannot read (DRT-1010, run 11), so the extraction runs in a session of its own and leaves the
# database as it was.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/$::env(EXTRACT_STAGE).spef
