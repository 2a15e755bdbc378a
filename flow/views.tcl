source flow/common.tcl

read_db $build/3_3_place.odb
set ::SIGNOFF_MODE views
load_design
estimate_parasitics -placement

# placement views let the top start before the partition is routed; the routed views replace them.
# each corner is written in a session of its own, so that its arcs are that corner's alone.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
set name ${design}_[string tolower $corner]
write_timing_model -library_name $name $build/views/$name.lib
