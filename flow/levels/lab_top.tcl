set design lab_top
set black_boxes {front_end bank_slice serdes_rx_phy serdes_tx_phy}
set sdc constraints/lab_top.sdc
set scan_chain_ports {
  rx_clk {scan_in[0] scan_out[0]}
  tx_clk {scan_in[1] scan_out[1]}
  mgmt_clk {scan_in[2] scan_out[2]}
  core_clk {scan_in[3] scan_out[3]}
}

# floorplan, west to east
set core_margin 1.08
set top_layer M7
set pin_layers {M4 M5}
set strip 6.48
# the column holds rx_fifo, 1,520 um2 of cells, at about a third
set rx_column 24.0
set phy_keepout 6.0
set channel 4.32
set spine_band 20.52
set reorder_column 24.0
set sram_masters {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64}
set sram_halo 2.0
set sram_channel 1.08
set north_banks {u_bank0 u_bank1}
set south_banks {u_bank2 u_bank3}

# lane ports run straight from the die edge to the PHYs' outer pins, so they belong to no pin group
set lane_buses {rx_lane_p rx_lane_n tx_lane_p tx_lane_n}
set lane_count 12

set pin_groups {
  {left 0.01 0.12 {rx_clk rx_rst_n}}
  {right 0.01 0.12 {tx_clk tx_rst_n}}
  {top 0.125 0.225 {mem_req_*}}
  {top 0.85 0.905 {mem_rsp_*}}
  {bottom 0.12 0.40 {reg_* mgmt_clk mgmt_rst_n}}
  {bottom 0.40 0.60 {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}}
}

# power
# M5 at half the partitions' pitch keeps the top's rails within 1.35 um of a via stack, and M7 at 2.7 um brings a
# strap of each rail within 1.35 um of any point of a partition's M6 pins
set strap_pitch_m5 2.7
set strap_pitch_m6 5.4
set strap_pitch_m7 2.7
# 0.216 um M5 straps over the SRAMs, as in front_end: the reorder buffer's macro u_rob.u_data_low_ram had the top's
# worst drop on VDD in run P10 (1.757% against 1.7%) with 0.12 um straps
set sram_strap_width 0.216

# placement
set place_density 0.60
# the partitions leave the top only M7 over two thirds of its core, which the routability mode read as overflow in
# most tiles. It inflated cells until global placement diverged.
set routability_driven 0
set repair_timing_passes 1

# clock trunks
# each branch is a path through named lines of the floorplan, x.y: west (RX column), east (reorder region),
# spine_west and channel (the plain channel between the bank columns) in x, south and north (strips) and spine in
# y, and port for the clock port's own coordinate. A branch starts at the nearest node already built. core_clk
# climbs from the south strip to the spine and the north strip in the channel, not across the banks.
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_step 40.0
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 15.0
set clock_trunks {
  core_clk {
    {port.port port.south}
    {port.south west.south west.north}
    {port.south east.south}
    {channel.south channel.spine spine_west.spine}
    {channel.spine east.spine east.north}
    {east.spine east.south}
    {channel.spine channel.north west.north}
    {channel.north east.north}
  }
  rx_clk {
    {port.port west.port west.north}
    {west.port west.south}
  }
  tx_clk {
    {port.port east.port east.north}
    {east.port east.south}
  }
}
