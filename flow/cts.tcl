set corners {SS FF}
source flow/common.tcl

read_db $build/3_3_place.odb
load_design
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# the tree builder puts macros on a tree of their own, which clocked SRAMs well ahead of the flops beside them.
# SRAM and PHY clock pins stay off the tree and join the register tree once it is built, and each partition's
# clock pin gets a buffer of its own from the root.
set block [ord::get_db_block]
set partitions [lsearch -all -inline -not -glob $black_boxes serdes_*]
set root_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend root_nets [[$block findBTerm [get_name $source]] getNet]
  }
}
set macro_clocks {}
set partition_clocks {}
foreach inst [expr {[info exists clock_trunks] ? {} : [$block getInsts]}] {
  set master [[$inst getMaster] getName]
  if {$master in $partitions} {
    set list partition_clocks
  } elseif {$master in $sram_masters || [string match serdes_* $master]} {
    set list macro_clocks
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net in $root_nets} {
      lappend $list $iterm $net
      $iterm disconnect
    }
  }
}

# registers west of a partition, where the top's tree would reach them only round the partition, get a subtree of
# their own from a buffer at the partition's south-west corner, fed from the clock port
set west_subtrees {}
if {$level eq "lab_top" && ![info exists clock_trunks]} {
  set bounds [[$block findInst u_front_end] getBBox]
  set west_edge [$bounds xMin]
  foreach root $root_nets {
    set port [lindex [$root getBTerms] 0]
    lassign [$port getFirstPinLocation] found port_x port_y
    if {$port_x < $west_edge} continue
    set sinks {}
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {$x < $west_edge} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks]} continue
    set clock [$port getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_west_$clock]
    set net [odb::dbNet_create $block clknet_west_$clock]
    $net setSigType CLOCK
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {$west_edge - 2 * $width}] [$bounds yMin]
    $buffer setPlacementStatus PLACED
    lappend west_subtrees $clock $buffer
    puts "$clock: [llength $sinks] sinks west of u_front_end on [$net getName]"
  }
}

# without non-default rules on the clock nets: with them, the first pass of detailed routing of bank_slice had not
# ended after 30 minutes at eight threads, and without them it took 14 minutes at four
if {[info exists clock_trunks]} {
  source flow/clock_trunk.tcl
} else {
  repair_clock_inverters
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -apply_ndr none \
    -repair_clock_nets
}

# leaf nets of the ungated register tree below a net
proc register_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      # the tree builder's dummy loads are buffers with no output net
      set output [[[$iterm getInst] getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[register_leaves $output]
      }
    } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

# the clock port's net above a net through buffers alone, or NULL behind a clock gate
proc ungated_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# sink clustering left a front_end register 82 um from its leaf buffer, whose clock slew then missed the limit at TT.
# A register more than 40 um from its leaf buffer moves to the nearest register leaf, if that is at least twice as
# close. A register behind a clock gate stays on its branch, any other may take any leaf of its clock that is
# behind no gate. On the top of run P19 u_rx_fifo.paused_by_flush stayed 92 um from its leaf on the south strip,
# because its branch had no nearer leaf, whereas a leaf of the RX column stood 19 um from it. The ECO's slew repair
# then put four buffers ahead of it, and it came 87.7 ps after the rx_clk register mean at SS.
set far [ord::microns_to_dbu 40.0]
set root_leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *DFF* $master] && ![string match SDF* $master]} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  if {$leaf eq "NULL" || [set driver [$leaf getFirstOutput]] eq "NULL"} continue
  set driver [$driver getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance <= $far} continue
  set best ""
  set best_distance $distance
  set root [ungated_root $leaf]
  if {$root eq "NULL"} {
    set candidates {}
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      set sibling [$iterm getInst]
      if {[$iterm isOutputSignal] || $sibling eq $driver || ![string match BUF* [[$sibling getMaster] getName]]} continue
      set output [[$sibling getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend candidates $output
      }
    }
  } else {
    if {![dict exists $root_leaves $root]} {
      dict set root_leaves $root [register_leaves $root]
    }
    set candidates [dict get $root_leaves $root]
  }
  foreach output $candidates {
    if {$output eq $leaf} continue
    set sibling [[$output getFirstOutput] getInst]
    lassign [$sibling getLocation] sibling_x sibling_y
    set sibling_distance [expr {abs($x - $sibling_x) + abs($y - $sibling_y)}]
    if {$sibling_distance < $best_distance} {
      set best $output
      set best_distance $sibling_distance
    }
  }
  if {$best ne "" && 2 * $best_distance <= $distance} {
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "%s moved from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$leaf getName] \
      [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}

# the SS arrival of a clock at a pin, in ps
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get [lindex [dict values $times] 0] SS]]
}

# tree nets from the register leaf nearest a point up to the root
proc tree_path {root x y} {
  set best ""
  foreach leaf [register_leaves $root] {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set path [list $best]
  set net $best
  while {[llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    lappend path $net
  }
  return $path
}

# a clock pin off the tree gets a buffer of its own at the pin, fed from the lowest tree net above the nearest
# register leaf that clocks it no later than the target, and delay buffers in series while it is still early
proc hang_clock_pin {iterm root target label} {
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found x y
  set path [tree_path $root $x $y]
  if {[llength $path] == 1} {
    set path [list "" [lindex $path 0]]
  }
  connect_pin [[lindex $path 1] getName] $pin
  estimate_parasitics -placement
  # insert_buffer appends a number to the names that it is given
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_$label -net_name clknet_$label
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set feed [$buffer findITerm A]

  # the buffer stands beside the tree buffer that the chosen net feeds, so that the trunk sees one more input pin
  # and no long branch
  for {set level 1} {$level < [llength $path]} {incr level} {
    set net [lindex $path $level]
    set below [lindex $path [expr {$level - 1}]]
    disconnect_pin [[$feed getNet] getName] [$buffer getName]/A
    connect_pin [$net getName] [$buffer getName]/A
    # on the port's own net the tree buffer below is the far root, so the buffer stays at the pin
    if {$below ne "" && [llength [$net getBTerms]] == 0} {
      $buffer setLocation {*}[[[$below getFirstOutput] getInst] getLocation]
    } else {
      $buffer setLocation $x $y
    }
    estimate_parasitics -placement
    set arrival [pin_arrival $pin]
    if {$arrival <= $target + 10.0} break
  }

  # delay buffers while the pin is still early
  set delays 0
  lassign [$buffer getLocation] buffer_x buffer_y
  while {$arrival < $target - 10.0 && $delays < 20} {
    incr delays
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$buffer getName]/A] \
      -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]] \
      -buffer_name clkbuf_${label}_delay -net_name clknet_${label}_delay
    set buffer [[[$feed getNet] getFirstOutput] getInst]
    set feed [$buffer findITerm A]
    estimate_parasitics -placement
    set arrival [pin_arrival $pin]
  }
  puts [format "%s clocked at %.1f ps at SS, target %.1f ps, %d delay buffers" $pin $arrival $target $delays]
}

# SRAMs and PHYs are clocked with the registers of their clock, and a partition's registers, which sit its own
# insertion delay (from its views) behind its clock pin, with the top's. The SRAM clock pin's 50 fF is too much
# for a register leaf: joined to one directly, an SRAM was clocked 150 ps late.
detailed_placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

# the tree builder delays the ungated registers to meet those behind clock gates, and overshot by up to 70 ps
# here, so its delay buffers are taken out from the last while the ungated registers are still late
proc ungated {net} {
  global ungated_nets
  if {![info exists ungated_nets($net)]} {
    set driver [$net getFirstOutput]
    if {[llength [$net getBTerms]]} {
      set ungated_nets($net) 1
    } elseif {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set ungated_nets($net) 0
    } else {
      set ungated_nets($net) [ungated [[[$driver getInst] findITerm A] getNet]]
    }
  }
  return $ungated_nets($net)
}

proc ungated_offset {clock} {
  global ungated_nets
  array unset ungated_nets
  set registers [dict get [::clock_arrival::latencies] $clock]
  set all {}
  set ungated {}
  dict for {pin corners} $registers {
    set time [dict get $corners SS]
    lappend all $time
    if {[ungated [[sta::sta_to_db_pin $pin] getNet]]} {
      lappend ungated $time
    }
  }
  if {![llength $ungated]} {
    return 0.0
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated] - $mean}]]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[info exists clock_trunks] && [dict exists $clock_trunks $name]} continue
  set delay_buffers [lsort -dictionary [lmap inst [get_cells -quiet delaybuf_*_$name] {get_name $inst}]]
  while {[llength $delay_buffers] && [set offset [ungated_offset $name]] > 15.0} {
    puts [format "%s: ungated registers %.1f ps after the mean, %s taken out" $name $offset [lindex $delay_buffers end]]
    remove_buffers [lindex $delay_buffers end]
    set delay_buffers [lrange $delay_buffers 0 end-1]
    estimate_parasitics -placement
  }
}
# a west subtree is fed from the port and so runs early; delay buffers before it bring its registers to the mean of
# the others
proc under_buffer {net buffer} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {$inst eq $buffer} {
      return 1
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc west_offset {clock buffer} {
  set west {}
  set other {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    if {[under_buffer [[sta::sta_to_db_pin $pin] getNet] $buffer]} {
      lappend west [dict get $corners SS]
    } else {
      lappend other [dict get $corners SS]
    }
  }
  if {![llength $west] || ![llength $other]} {
    return 0.0
  }
  return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$west] / [llength $west] - [tcl::mathop::+ {*}$other] / [llength $other]}]]
}

foreach {clock buffer} $west_subtrees {
  set feed [$buffer findITerm A]
  lassign [$buffer getLocation] buffer_x buffer_y
  set delays 0
  while {[set offset [west_offset $clock $buffer]] < -10.0 && $delays < 30} {
    incr delays
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [[$feed getInst] getName]/A] \
      -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]] \
      -buffer_name clkbuf_west_${clock}_delay -net_name clknet_west_${clock}_delay
    set feed [[[[$feed getNet] getFirstOutput] getInst] findITerm A]
    estimate_parasitics -placement
  }
  puts [format "%s: west subtree %.1f ps from the other registers at SS, %d delay buffers" $clock $offset $delays]
}

foreach {iterm root} [concat $macro_clocks $partition_clocks] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set target [mean_clock_arrival [[lindex [$root getBTerms] 0] getName] SS]
  if {$master in $partitions} {
    set file [open $::env(BUILD_DIR)/$master/views/${master}_ss_insertion.txt]
    set target [expr {$target - [string trim [read $file]]}]
    close $file
  }
  hang_clock_pin $iterm $root $target [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
}
if {[info exists clock_trunks]} {
  balance_trunk_taps
}

detailed_placement
estimate_parasitics -placement

# port delays move to the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc

# setup at SS, hold at FF
# most hold endpoints are scan inputs within 10 ps of their limit, each of which costs a buffer, so the margin is
# kept small
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 40

# the hold buffers on the port inputs, once legalized, take setup slack at SS that a second pass wins back
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_stage 4_1_cts

estimate_parasitics -placement
report_stage cts
