source flow/common.tcl

read_db $build/2_3_pdn.odb
load_design
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# the scan inputs are not wired yet, so the chains take no part in this placement.
set routability [expr {[info exists routability_driven] && !$routability_driven ? {} : {-routability_driven}}]
global_placement -density $place_density \
  -timing_driven \
  {*}$routability \
  -pad_left 1 \
  -pad_right 1

# timing-driven placement adds buffers
global_connect

write_stage 3_1_global_place
