source flow/common.tcl

read_db $build/3_3_place.odb
load_design
estimate_parasitics -placement

# placement views let the top start before the partition is routed; the routed views replace them.
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
write_timing_model -library_name ${design}_ss $build/views/${design}_ss.lib
