# clock arrivals at SS on the clock-tree database under two parasitic estimates: the placement estimate that the
# tree stage balances on (clock wires at M5's resistance), and the estimate of a global route of the whole design.
# A measurement for the clock-tree design, with no verdict: scripts/clock_estimate.py summarizes the two files.
set corners {SS}
source flow/common.tcl
read_db $::env(ESTIMATE_DB)
set ::clock_tree_built 1
load_design
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# register clock pins, the clock pins of macros and partitions, and the inputs of the trunk, tap and tree buffers
proc dump {file} {
  set out [open $file w]
  foreach pin [all_registers -clock_pins] {
    puts $out "sink [get_full_name $pin] [get_property $pin arrival_max_rise]"
  }
  foreach inst [get_cells -filter "ref_name =~ fake* || ref_name == front_end || ref_name == bank_slice || ref_name =~ serdes_*"] {
    foreach pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
      puts $out "macro [get_full_name $pin] [get_property $pin arrival_max_rise]"
    }
  }
  foreach pin [get_pins -hierarchical */A] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![regexp {^(trunk_|tap_|delay_tap_|clkbuf_)} $name]} continue
    set arrival [get_property $pin arrival_max_rise]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    puts $out "buffer $name $arrival [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  close $out
}
estimate_parasitics -placement
dump $::env(ESTIMATE_DIR)/clock_placement.txt
set_global_routing_layer_adjustment M2-$top_layer 0.20
global_route -allow_congestion
estimate_parasitics -global_routing
dump $::env(ESTIMATE_DIR)/clock_global_route.txt
