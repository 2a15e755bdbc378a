set design front_end
set black_boxes {}
set sdc constraints/front_end.sdc
set scan_chain_ports {core_clk {scan_in scan_out}}
# a sizing run gives HAZARD_ENTRIES in the environment and a build folder of its own
set parameters [expr {[info exists ::env(HAZARD_ENTRIES)] ? [list HAZARD_ENTRIES $::env(HAZARD_ENTRIES)] : {}}]

# floorplan
set utilization 0.54
set die_height 201.42
set core_margin 1.08
set top_layer M6
set pin_layers {M4 M5}

# write buffer against the east edge, pins west, just north of the spine pins
set sram_masters fakeregfile_64x64
set sram_group_pin {}
set sram_columns {{east R0}}
set sram_halo 2.0
set sram_channel 1.08
set sram_column_bottom 0.62

# commands from the west, external requests north, bank bus and allocation east at the spine, registers south
set pin_groups {
  {left 0.25 0.75 {cmd_valid cmd_data* cmd_credit}}
  {top 0.05 0.95 {mreq_* mem_credit}}
  {right 0.38 0.62 {req_* fwd_* alloc_* rob_credit bank_credit* bank_free_*}}
  {bottom 0.2 0.8 {core_clk rst_n scan_en scan_in scan_out window_base* cmd_error}}
}

# power
# At 5.4 um the write buffer's macros dropped 0.46% and the rows of the clock tree's root buffers 0.45%,
# against the partition's 0.3%. M6 carries almost no signals here.
set strap_pitch_m5 2.7
set strap_pitch_m6 2.7
set sram_strap_width 0.216

# placement
set place_density 0.54
set repair_timing_passes 1
