set design bank_slice
set black_boxes {}
set sdc constraints/bank_slice.sdc
set scan_chain_ports {core_clk {scan_in scan_out}}

# floorplan
set utilization 0.52
set die_height 90.72
set core_margin 1.08
set top_layer M6
set pin_layers {M4 M5}

# two rows of 128 bits, one in each column; pins face the logic between them
set sram_masters fakeram_256x64
set sram_group_pin ce_in
set sram_columns {{west MY} {east R0}}
set sram_halo 2.0
set sram_channel 1.08

# pins on the south edge, toward the spine; requests west of the clock, returns east
set pin_groups {
  {bottom 0.04 0.46 {req_* slot_mine}}
  {bottom 0.46 0.54 {core_clk rst_n scan_en scan_in scan_out}}
  {bottom 0.54 0.96 {ret_* credit free_*}}
}

# power
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4

# placement
# at 0.62 the cells packed at 60 to 68% toward the pins and left the north quarter of the slice empty
set place_density 0.50
set repair_timing_passes 1
