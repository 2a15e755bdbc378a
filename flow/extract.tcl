source flow/common.tcl

# parasitics of a routed database of the top (5_2_route, or a later round's result named in ECO_INPUT), for the
# stage that starts from it. The database is not written back, since extract_parasitics rewrites the routed wires.
set stage [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
read_db $build/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
