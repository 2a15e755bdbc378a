source flow/common.tcl

read_db $build/3_2_scan_stitch.odb
load_design
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# input port buffers
# a port net is left alone by the electrical repair, which at the top left the reset inputs with slews up to 4 ns, so
# each data input drives one buffer at its pin. The PHY lanes, marked dont_touch at floorplan, stay bare wires.
if {$level eq "lab_top"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {[$net isDoNotTouch]} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${name}_input_buffer]
    set output [odb::dbNet_create $block ${name}_input]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }

  # output port buffers
  # a port net named after its port is that port in the written netlist, so the logic moves to a net of its own.
  # A buffer of timing-driven placement that drives the port counts as its port buffer only within 10 um of the
  # pin: in run P21 such a BUFx2 stood 123 um from mem_req_wdata[40], no port buffer was added, and the port's slew
  # came out at 380.6 ps at SS on the routed wire, where the electrical repair sees only the driver's 246 ps.
  set port_reach [ord::microns_to_dbu 10.0]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {[$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lassign [$bterm getFirstPinLocation] found x y
      lassign [[$driver getInst] getLocation] driver_x driver_y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $port_reach} continue
    }
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${name}_output_buffer]
    set inside [odb::dbNet_create $block ${name}_output]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inside
    }
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $net
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }

  # tie cells
  # synthesis maps every constant of the top to one tie cell of each kind, whose net reached 205 pins across the
  # die with a 3.9 ns slew, so each load gets a tie cell of its own
  foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 1.0 $port
  }

  # partition resets
  # the synchronized core reset reaches every register of the top, and the electrical repair strung the partitions'
  # reset pins along its buffer tree (front_end's 700 ps behind the synchronizer), so they get a net of their own
  # timing-driven placement has buffered the net already, so the pins are traced back to the logic that drives them
  set pins {}
  set roots {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {front_end bank_slice}} continue
    set pin [$inst findITerm rst_n]
    set net [$pin getNet]
    while {[string match BUF* [[[set driver [[$net getFirstOutput] getInst]] getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    }
    lappend pins $pin
    lappend roots $net
  }
  set net [lindex $roots 0]
  if {[llength [lsort -unique $roots]] != 1} {
    error "partition reset pins driven from [llength [lsort -unique $roots]] nets"
  }
  set driver [[$net getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] partition_rst_n_buffer]
  set output [odb::dbNet_create $block partition_rst_n]
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  global_connect
}

# electrical repair and setup repair before the tree
estimate_parasitics -placement
repair_design
if {$repair_timing_passes > 0} {
  repair_timing -setup -skip_pin_swap -max_passes $repair_timing_passes -setup_margin 0
}

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_stage 3_3_place
write_def $build/3_3_place.def

# reports at the slow corner
estimate_parasitics -placement
set report [open $build/reports/place.txt w]
puts $report "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $report "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
set flavors {L 0 R 0 SL 0}
set cells 0
set cell_area 0.0
set macro_area 0.0
set db_units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($db_units * $db_units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TAPCELL} [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($db_units * $db_units)}]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $report "cells $cells"
dict for {flavor count} $flavors {
  puts $report [format "vt %-2s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
puts $report [format "utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/place_paths.txt
report_tns > $build/reports/place_tns.txt
