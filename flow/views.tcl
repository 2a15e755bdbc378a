source flow/common.tcl

set stage $::env(VIEW_STAGE)
read_db $build/$stage.odb
set ::SIGNOFF_MODE views
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  load_design
  read_spef $build/6_final.spef
} else {
  load_design
  estimate_parasitics -placement
}

# each corner is written in a session of its own, so that its arcs are that corner's alone
set views $build/views
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
set name ${design}_[string tolower $corner]

# the registers' mean clock arrival behind the clock pin, by which the top places the pin's own arrival
set file [open $views/${name}_insertion.txt w]
puts $file [format %.1f [mean_clock_arrival core_clk]]
close $file
write_timing_model -library_name $name $views/$name.lib
