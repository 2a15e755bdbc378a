source flow/common.tcl

read_verilog $build/1_synth.v
link_design $design
load_design

# core size
# the flops are swapped for their scan twins right after this step, so the core is sized for the scanned area.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set db_units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($db_units * $db_units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($db_units * $db_units)}]
  }
}

set x_grid 0.432
set y_grid 0.54
if {$level eq "lab_top"} {
  # die from the outlines, west to east: RX PHY, keep-out, RX column, front_end, two bank columns, reorder column, keep-out, TX PHY
  proc size {master} {
    set master [[ord::get_db] findMaster $master]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  }
  lassign [size serdes_rx_phy] phy_width phy_height
  lassign [size front_end] front_end_width front_end_height
  lassign [size bank_slice] bank_width bank_height
  set spine_height [expr {max($front_end_height, 2 * $bank_height + $spine_band)}]
  set die_height [expr {ceil((2 * $core_margin + 2 * $strip + $spine_height) / $y_grid) * $y_grid}]
  set front_end_x [expr {ceil(($core_margin + $phy_width + $phy_keepout + $rx_column) / $x_grid) * $x_grid}]
  set bank_x [expr {$front_end_x + ceil(($front_end_width + $channel) / $x_grid) * $x_grid}]
  set bank_step [expr {ceil(($bank_width + $channel) / $x_grid) * $x_grid}]
  set reorder_x [expr {$bank_x + 2 * $bank_step}]
  set die_width [expr {ceil(($reorder_x + $reorder_column + $phy_keepout + $phy_width + $core_margin) / $x_grid) * $x_grid}]
} else {
  set core_height [expr {$die_height - 2 * $core_margin}]
  set core_width [expr {($cell_area + $scan_growth + $macro_area) / $utilization / $core_height}]
  set die_width [expr {ceil(($core_width + 2 * $core_margin) / $x_grid) * $x_grid}]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# SRAM columns
# a column holds the macros that share one enable net, so that a whole row of data sits in one column.
# macros are placed flush with the core edge; pins are on their left side, so R0 faces west and MY faces east.
set core [[ord::get_db_block] getCoreArea]
set core_llx [expr {[$core xMin] / double($db_units)}]
set core_lly [expr {[$core yMin] / double($db_units)}]
set core_urx [expr {[$core xMax] / double($db_units)}]
set core_ury [expr {[$core yMax] / double($db_units)}]
set srams {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend srams $inst
  }
}
set groups {}
foreach inst $srams {
  set key [$inst getName]
  if {$level ne "lab_top" && $sram_group_pin ne ""} {
    set key [[[$inst findITerm $sram_group_pin] getNet] getName]
  }
  dict lappend groups $key $inst
}
if {$level ne "lab_top" && [dict size $groups] != [llength $sram_columns]} {
  # no shared enable: fill the columns in name order
  set groups {}
  set per_column [expr {int(ceil([llength $srams] / double([llength $sram_columns])))}]
  for {set i 0} {$i < [llength $srams]} {incr i $per_column} {
    dict set groups $i [lrange $srams $i [expr {$i + $per_column - 1}]]
  }
}
if {$level eq "lab_top"} {
  set middle [expr {($core_lly + $core_ury) / 2}]
  set spine_y [expr {$middle - $spine_band / 2}]

  # PHYs against the west and east edges, pins facing the core
  set phy_y [expr {round(($middle - $phy_height / 2) / $x_grid) * $x_grid}]
  place_macro -macro_name u_rx_phy -location [list $core_llx $phy_y] -orientation R0
  place_macro -macro_name u_tx_phy -location [list [expr {$core_urx - $phy_width}] $phy_y] -orientation R0

  # partitions: banks pins toward the spine, the north row upright and the south row mirrored
  set front_end_y [expr {round(($middle - $front_end_height / 2) / $x_grid) * $x_grid}]
  place_macro -macro_name u_front_end -location [list $front_end_x $front_end_y] -orientation R0
  set north_y [expr {ceil(($spine_y + $spine_band) / $x_grid) * $x_grid}]
  set south_y [expr {floor(($spine_y - $bank_height) / $x_grid) * $x_grid}]
  foreach north $north_banks south $south_banks x [list $bank_x [expr {$bank_x + $bank_step}]] {
    place_macro -macro_name $north -location [list $x $north_y] -orientation R0
    place_macro -macro_name $south -location [list $x $south_y] -orientation MX
  }

  # reorder buffer macros in one column on the east side of the reorder column, pins west, centred on the spine
  set rob_macros {}
  foreach inst $srams {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend rob_macros $inst
    }
  }
  lassign [size fakeregfile_128x64] rob_width rob_height
  set rob_x [expr {$reorder_x + $reorder_column - $rob_width}]
  set y [expr {$middle - ([llength $rob_macros] * ($rob_height + $sram_channel) - $sram_channel) / 2}]
  foreach inst $rob_macros {
    place_macro -macro_name [$inst getName] -location [list $rob_x [expr {round($y / 0.27) * 0.27}]] -orientation R0
    set y [expr {$y + $rob_height + $sram_channel}]
  }
} else {
  foreach column $sram_columns members [dict values $groups] {
    lassign $column edge orientation
    set master [[lindex $members 0] getMaster]
    set width [expr {[$master getWidth] / double($db_units)}]
    set height [expr {[$master getHeight] / double($db_units)}]
    set stack [expr {[llength $members] * $height + ([llength $members] - 1) * $sram_channel}]
    if {[info exists sram_column_bottom]} {
      set y [expr {$core_lly + $sram_column_bottom * ($core_ury - $core_lly)}]
    } else {
      set y [expr {($core_lly + $core_ury - $stack) / 2}]
    }
    set x [expr {$edge eq "west" ? $core_llx : $core_urx - $width}]
    foreach inst $members {
      place_macro -macro_name [$inst getName] -location [list $x [expr {round($y / 0.27) * 0.27}]] -orientation $orientation
      set y [expr {$y + $height + $sram_channel}]
    }
  }
}

# rows and taps
# rows are cut around every macro, which keeps cells out of its halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

# PHY keep-out
# rows stop at the common halo, so the wider keep-out of the PHYs is a hard blockage with its taps removed.
# signals stay off the PHYs on M7 too; their own obstructions cover M1 to M6.
if {$level eq "lab_top"} {
  set keepout [ord::microns_to_dbu $phy_keepout]
  foreach phy {u_rx_phy u_tx_phy} {
    set box [[[ord::get_db_block] findInst $phy] getBBox]
    set x1 [expr {[$box xMin] - $keepout}]
    set y1 [expr {[$box yMin] - $keepout}]
    set x2 [expr {[$box xMax] + $keepout}]
    set y2 [expr {[$box yMax] + $keepout}]
    odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M7] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    foreach inst [[ord::get_db_block] getInsts] {
      set cell [$inst getBBox]
      if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L" &&
          [$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

# pins
foreach group $pin_groups {
  lassign $group edge from to patterns
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  set length [expr {$edge in {left right} ? $die_height : $die_width}]
  set_io_pin_constraint -pin_names $names \
    -region $edge:[format %.3f [expr {$from * $length}]]-[format %.3f [expr {$to * $length}]]
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 0.096

set report [open $build/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts $report [format "utilization with scan %.1f%%" [expr {100 * ($cell_area + $scan_growth + $macro_area) / (($core_urx - $core_llx) * ($core_ury - $core_lly))}]]
close $report

write_stage 2_1_floorplan
