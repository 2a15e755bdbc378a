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

# SRAM supply pins on M4, under M5 straps of their own at 1.8 um
# at the core's 5.4 um pitch alone a bank SRAM's supply dropped 0.33% against the partition's 0.3%
# A level can widen these straps to 0.216 um, the width of the kit's bar via to M4, which gives each pin
# crossing two bars of 8 cuts in place of 2 single cuts.
if {![info exists sram_strap_width]} {
  set sram_strap_width 0.12
}
set srams [lsort -unique [lmap cell [get_cells -quiet -filter "ref_name =~ fake*"] {get_property $cell ref_name}]]
if {[llength $srams]} {
  define_pdn_grid -name srams -voltage_domains CORE -macro -cells $srams -halo {0 0 0 0}
  add_pdn_stripe -grid srams -layer M5 -width $sram_strap_width -spacing 0.072 -pitch 1.8 -offset 0.3
  add_pdn_connect -grid srams -layers {M4 M5}
  add_pdn_connect -grid srams -layers {M5 M6}
}

if {$level eq "lab_top"} {
  # the PHY's supply bars on M8 and M9: their width, pitch, the gap from VDD to VSS, and the centre of a VDD bar
  proc bars {layer} {
    set phy [lindex [get_cells -filter "ref_name =~ serdes_*"] 0]
    set inst [[ord::get_db_block] findInst [get_name $phy]]
    set core [[ord::get_db_block] getCoreArea]
    set horizontal [expr {$layer eq "M8"}]
    foreach net {VDD VSS} {
      set edges {}
      foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $layer} continue
          set place [$inst getBBox]
          if {$horizontal} {
            lappend edges [list [expr {[$place yMin] + [$box yMin]}] [$box getDY]]
          } elseif {[$inst getOrient] eq "MY"} {
            lappend edges [list [expr {[$place xMax] - [$box xMax]}] [$box getDX]]
          } else {
            lappend edges [list [expr {[$place xMin] + [$box xMin]}] [$box getDX]]
          }
        }
      }
      dict set found $net [lsort -integer -index 0 $edges]
    }
    lassign [lindex [dict get $found VDD] 0] first width
    set pitch [expr {[lindex [dict get $found VDD] 1 0] - $first}]
    set gap [expr {[lindex [dict get $found VSS] 0 0] - $first - $width}]
    if {$gap < 0} {
      set gap [expr {$gap + $pitch}]
    }
    set origin [expr {$horizontal ? [$core yMin] : [$core xMin]}]
    set offset [expr {($first + $width / 2 - $origin) % $pitch}]
    return [lmap value [list $width $pitch $gap $offset] {ord::dbu_to_microns $value}]
  }

  # top straps
  # M7 runs over everything and lands on the partitions' M6 pins. The first M8 and M9 pairs lie exactly on the PHYs'
  # supply bars, so that the only straps over a PHY are those that feed it. M7 stops at the PHYs' obstructions.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $strap_pitch_m7 -offset 2.0
  lassign [bars M8] width pitch gap offset
  add_pdn_stripe -grid core -layer M8 -width $width -spacing $gap -pitch $pitch -offset $offset -starts_with POWER -extend_to_boundary

  # a second M8 pair between the bars, at the layer's maximum width, each strap 2.2 um above the other rail's bar
  # The IR check feeds a bump into its M9 strap only as far as the next via above it, so a VDD bump on a VSS bar's row
  # needs this VDD strap close above. pdngen dropped the pair when it came closer to a bar.
  set extra_width 2.0
  set clearance 2.2
  set extra_offset [expr {$offset + $width + $gap + $width / 2 + $clearance + $extra_width / 2}]
  add_pdn_stripe -grid core -layer M8 -width $extra_width -spacing [expr {$width + $gap - $extra_width}] \
    -pitch $pitch -offset $extra_offset -starts_with POWER

  lassign [bars M9] width pitch gap offset
  add_pdn_stripe -grid core -layer M9 -width $width -spacing $gap -pitch $pitch -offset $offset -starts_with POWER -extend_to_boundary

  # a second M9 pair midway between the bars, as wide as the spacing allows
  # VSS first, which puts a VDD strap under the column of bumps next to the reorder buffer's SRAMs
  set extra_width 1.4
  add_pdn_stripe -grid core -layer M9 -width $extra_width -spacing [expr {$width + $gap - $extra_width}] \
    -pitch $pitch -offset [expr {$offset + ($width + $gap) / 2}] -starts_with GROUND

  # cut pitches keep the V6 and V8 arrays at the deck's spacing
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {front_end bank_slice} -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

# the straps that do not lie on a PHY bar stop short of the PHYs, which pdngen alone does only where a bar is near
set keep_off {}
if {$level eq "lab_top"} {
  foreach phy [get_cells -filter "ref_name =~ serdes_*"] {
    set box [[[ord::get_db_block] findInst [get_name $phy]] getBBox]
    foreach layer {M8 M9} {
      lappend keep_off [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

pdngen

foreach obstruction $keep_off {
  odb::dbObstruction_destroy $obstruction
}

# straps across the PHYs
# pdngen stops the top straps short of the PHYs, so each bar is covered by a strap of its own net, long enough to
# overlap the cut ends of the strap that lies on it.
if {$level eq "lab_top"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reach [ord::microns_to_dbu 4.0]
  foreach phy [get_cells -filter "ref_name =~ serdes_*"] {
    set inst [$block findInst [get_name $phy]]
    set place [$inst getBBox]
    foreach net {VDD VSS} {
      set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
      foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {[$layer getName] eq "M8"} {
            set y1 [expr {[$place yMin] + [$box yMin]}]
            set y2 [expr {[$place yMin] + [$box yMax]}]
            set x1 [expr {max([$place xMin] - $reach, [$die xMin])}]
            set x2 [expr {min([$place xMax] + $reach, [$die xMax])}]
          } elseif {[$layer getName] eq "M9"} {
            set x1 [expr {[$inst getOrient] eq "MY" ? [$place xMax] - [$box xMax] : [$place xMin] + [$box xMin]}]
            set x2 [expr {$x1 + [$box getDX]}]
            set y1 [expr {[$place yMin] - $reach}]
            set y2 [expr {[$place yMax] + $reach}]
          } else {
            continue
          }
          odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
        }
      }
    }
  }
}

write_stage 2_3_pdn
