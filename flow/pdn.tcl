source flow/common.tcl

read_db $build/2_2_scan_swap.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
set pin_layer [expr {$level eq "lab_top" ? "M9" : "M6"}]
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# top straps over everything
# M7 lands on the partitions' M6 pins. M8 and M9 feed the PHYs' supply bars and are the only straps over them,
# since the PHYs carry an M7 obstruction. The cut pitches keep the V6 and V8 arrays at the deck's spacing.
if {$level eq "lab_top"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $strap_pitch_m7 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $strap_pitch_m8 -offset 5.0 -extend_to_boundary
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $strap_pitch_m9 -offset 5.0 -extend_to_boundary
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {front_end bank_slice} -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

  define_pdn_grid -name phys -voltage_domains CORE -macro -cells {serdes_rx_phy serdes_tx_phy} -halo {0 0 0 0}
  add_pdn_connect -grid phys -layers {M8 M9} -cut_pitch 0.114
}

pdngen

write_stage 2_3_pdn
