source flow/common.tcl

# parasitics of the routed top, for its ECO stage. The database is not written back, since extract_parasitics
# rewrites the routed wires.
read_db $build/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
