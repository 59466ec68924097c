source flow/lib/load.tcl
set ::clock_tree_built 1
load_stage $out/$::env(EXTRACT_STAGE).odb

# extraction rewrites the wires in memory, so it runs in a session of its own and writes the SPEF only
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$::env(EXTRACT_STAGE).spef
