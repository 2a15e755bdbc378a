# the top's clock trunks
# Each clock in clock_trunks runs from its port on a chain of buffers placed by this script along the strips, the
# spine band and the two columns. Every register group, SRAM, PHY and partition clock pin hangs on the trunk node
# that reaches it soonest, through a tap buffer of its own. The tree builder works only below the taps, and delay
# buffers ahead of the early taps then bring every group to the latest one.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $trunk_buffer]

proc box_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc span_um {names} {
  set boxes [lmap name $names {box_um [[ord::get_db_block] findInst $name]}]
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}

# floorplan lines
set core [$block getCoreArea]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_ury [ord::dbu_to_microns [$core yMax]]
lassign [box_um [$block findInst u_front_end]] front_west front_south front_east front_north
lassign [span_um $north_banks] bank_west north_south bank_east north_north
lassign [span_um $south_banks] - south_south - south_north
set rx_phy_east [lindex [box_um [sta::sta_to_db_inst [lindex [get_cells -filter "ref_name == serdes_rx_phy"] 0]]] 2]
set rob_west [tcl::mathfunc::min {*}[lmap inst [get_cells -filter "ref_name =~ fakeregfile_*"] {lindex [box_um [sta::sta_to_db_inst $inst]] 0}]]
# the plain channel between the two bank columns, which the top can route on every layer: over a partition the
# top has only M7, and in run P17 the trunk's unbuffered hops straight across u_bank2 and u_bank0 came 54 and
# 76 ps later on the global route than on the placement estimate that the trunk is balanced on
lassign [box_um [$block findInst [lindex $north_banks 0]]] - - west_column_east -
lassign [box_um [$block findInst [lindex $north_banks 1]]] east_column_west - - -
set line_x [dict create \
  west [expr {($rx_phy_east + $phy_keepout + $front_west) / 2}] \
  east [expr {($bank_east + $rob_west - $sram_halo) / 2}] \
  spine_west [expr {$bank_west + 1.0}] \
  channel [expr {($west_column_east + $east_column_west) / 2}]]
set line_y [dict create \
  south [expr {($core_lly + min($south_south, $front_south)) / 2}] \
  spine [expr {($south_north + $north_south) / 2}] \
  north [expr {(max($north_north, $front_north) + $core_ury) / 2}]]
puts "clock trunk lines: x $line_x, y $line_y"

# regions: the RX column, the reorder region, the spine band, and the strips north and south
proc region {x y} {
  global front_west front_east bank_east south_north north_south line_y
  if {$x < $front_west} {
    return west
  } elseif {$x > $bank_east} {
    return east
  } elseif {$x > $front_east && $y > $south_north - 1.0 && $y < $north_south + 1.0} {
    return spine
  } elseif {$y > [dict get $line_y spine]} {
    return north
  }
  return south
}

# a trunk buffer stands only where rows are: off every macro and partition with its halo, and off the PHY keep-outs
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set margin [expr {[string match serdes_* [$master getName]] ? $phy_keepout : $sram_halo}]
  lassign [box_um $inst] x0 y0 x1 y1
  lappend blocked [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
proc placeable {x y} {
  global blocked
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 2.0 && $x < $x1 + 2.0 && $y > $y0 - 0.6 && $y < $y1 + 0.6} {
      return 0
    }
  }
  return 1
}

proc new_buffer {name x y input} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# nodes of one clock: {name x y path_um region}
proc point_of {clock word port_x port_y} {
  global line_x line_y
  lassign [split $word .] x_name y_name
  set x [expr {$x_name eq "port" ? $port_x : [dict get $line_x $x_name]}]
  set y [expr {$y_name eq "port" ? $port_y : [dict get $line_y $y_name]}]
  return [list $x $y]
}

set tap_nets {}
set trunk_taps {}
foreach {clock branches} $clock_trunks {
  set root [[$block findBTerm $clock] getNet]
  lassign [[$block findBTerm $clock] getFirstPinLocation] found port_x port_y
  set port_x [ord::dbu_to_microns $port_x]
  set port_y [ord::dbu_to_microns $port_y]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }

  # the trunk: a buffer at the port, then one every trunk_step along each branch where rows allow
  set x [expr {min(max($port_x, [ord::dbu_to_microns [$core xMin]] + 1.0), [ord::dbu_to_microns [$core xMax]] - 2.0)}]
  set y [expr {min(max($port_y, $core_lly + 0.5), $core_ury - 1.0)}]
  set first [new_buffer trunk_${clock}_0 $x $y $root]
  set nodes [list [list $first $x $y 0.0]]
  set count 1
  foreach branch $branches {
    lassign [point_of $clock [lindex $branch 0] $port_x $port_y] x y
    # the branch starts at the nearest node already built
    set best ""
    foreach node $nodes {
      lassign $node inst node_x node_y path
      set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $node
        set best_distance $distance
      }
    }
    lassign $best driver last_x last_y path
    set path [expr {$path + $best_distance}]
    set travelled 0.0
    foreach word [lrange $branch 1 end] {
      lassign [point_of $clock $word $port_x $port_y] to_x to_y
      set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
      set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
      for {set step 1} {$step <= $steps} {incr step} {
        set node_x [expr {$x + ($to_x - $x) * $step / double($steps)}]
        set node_y [expr {$y + ($to_y - $y) * $step / double($steps)}]
        set path [expr {$path + $length / $steps}]
        if {![placeable $node_x $node_y]} continue
        set driver [new_buffer trunk_${clock}_$count $node_x $node_y [output_net $driver]]
        incr count
        lappend nodes [list $driver $node_x $node_y $path]
      }
      set x $to_x
      set y $to_y
    }
  }
  puts "$clock: trunk of [llength $nodes] buffers from the port at [format "%.1f %.1f" $port_x $port_y]"

  # each sink goes to the nearest node of its region, and of two as near, to the one with the shorter trunk path
  set nodes_by_region {west {} east {} spine {} north {} south {}}
  foreach node $nodes {
    dict lappend nodes_by_region [region [lindex $node 1] [lindex $node 2]] $node
  }
  set groups {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set sink_x [ord::dbu_to_microns $sink_x]
    set sink_y [ord::dbu_to_microns $sink_y]
    set sink_region [region $sink_x $sink_y]
    set candidates [dict get $nodes_by_region $sink_region]
    if {![llength $candidates]} {
      # a register outside the regions of its clock's trunk takes the nearest node of any
      set candidates $nodes
    }
    set best ""
    foreach node $candidates {
      lassign $node inst node_x node_y path
      set cost [expr {abs($node_x - $sink_x) + abs($node_y - $sink_y) + 0.01 * $path}]
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      # a macro or partition pin gets a tap of its own
      dict lappend groups [list $best [[$iterm getInst] getName]] $iterm
    } elseif {[string match ICG* [$master getName]]} {
      # clock gates get a tap apart from the plain registers, since the gated registers sit a gate and a subtree
      # later and a shared tap balanced only their mean (rx_clk: 20 plain registers 202 ps early)
      dict lappend groups [list $best gates] $iterm
    } else {
      dict lappend groups [list $best registers] $iterm
    }
  }

  # tap buffers at the middle of their sinks
  dict for {key members} $groups {
    lassign $key node kind
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found sink_x sink_y
      set sum_x [expr {$sum_x + $sink_x}]
      set sum_y [expr {$sum_y + $sink_y}]
    }
    set x [ord::dbu_to_microns [expr {round($sum_x / [llength $members])}]]
    set y [ord::dbu_to_microns [expr {round($sum_y / [llength $members])}]]
    if {$kind ni {registers gates}} {
      set name tap_[regsub -all {[^A-Za-z0-9]+} $kind _]_$clock
      # the tap stands beside the pin, outside the macro
      lassign [box_um [$block findInst $kind]] x0 y0 x1 y1
      set x [expr {min(max($x, $x0 - 3.0), $x1 + 1.0)}]
      set y [expr {min(max($y, $y0 - 1.0), $y1 + 0.3)}]
    } else {
      set name tap_[$node getName][expr {$kind eq "gates" ? "_gates" : ""}]
    }
    set tap [new_buffer $name $x $y [output_net $node]]
    puts [format "%s: %d sinks about %.1f %.1f" $name [llength $members] $x $y]
    foreach iterm $members {
      $iterm connect [output_net $tap]
    }
    lappend trunk_taps [list $clock $tap $kind]
    if {$kind in {registers gates}} {
      lappend tap_nets [output_net $tap]
    }
  }
}

# gated nets below the taps get their trees too
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend tap_nets $net
    }
  }
}
# clocks without a trunk keep the tree builder from their port
foreach root $root_nets {
  if {[[lindex [$root getBTerms] 0] getName] ni [dict keys $clock_trunks]} {
    lappend tap_nets $root
  }
}

detailed_placement
repair_clock_inverters
clock_tree_synthesis -clk_nets [join [lmap net $tap_nets {$net getName}] " "] \
  -buf_list $trunk_buffer \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets

# arrival of each tap's group at SS once the trees are built: the mean of the registers below a register tap, the
# pin itself for an SRAM or PHY, and the pin plus the partition's own insertion delay (from its views) for a
# partition, so that its registers meet the top's
proc tap_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[tap_registers $output]
      }
    } elseif {[string match ICG* $master]} {
      lappend pins {*}[tap_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc tap_arrivals {} {
  global trunk_taps
  set registers {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      # keyed by the database's names, which, unlike the timer's, carry no escapes before brackets
      set db_pin [sta::sta_to_db_pin $pin]
      dict set registers [[$db_pin getInst] getName]/[[$db_pin getMTerm] getName] [sta::time_sta_ui [dict get $corners SS]]
    }
  }
  set arrivals {}
  foreach tap $trunk_taps {
    lassign $tap clock inst kind
    if {$kind in {registers gates}} {
      set times {}
      foreach pin [tap_registers [output_net $inst]] {
        if {[dict exists $registers $pin]} {
          lappend times [dict get $registers $pin]
        }
      }
      if {![llength $times]} continue
      set arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    } else {
      set iterm [lindex [[output_net $inst] getITerms] 0]
      foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal]} break
      }
      set arrival [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set master [[[$iterm getInst] getMaster] getName]
      if {[file exists $::env(BUILD_DIR)/$master/views/${master}_ss_insertion.txt]} {
        set file [open $::env(BUILD_DIR)/$master/views/${master}_ss_insertion.txt]
        set arrival [expr {$arrival + [string trim [read $file]]}]
        close $file
      }
    }
    dict set arrivals $inst [list $clock $arrival]
  }
  return $arrivals
}

# delay buffers ahead of every tap that is early against the latest tap of its clock, a few rounds, since each
# estimate of the whole top takes minutes. A round learns the delay of one buffer from what the last round's gained.
proc balance_trunk_taps {} {
  global delay_buffer
  set step $::delay_step
  set previous {}
  set added {}
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set arrivals [tap_arrivals]
    set gains {}
    dict for {inst count} $added {
      lappend gains [expr {([lindex [dict get $arrivals $inst] 1] - [lindex [dict get $previous $inst] 1]) / $count}]
    }
    if {[llength $gains]} {
      set step [lindex [lsort -real $gains] [expr {[llength $gains] / 2}]]
      puts [format "clock trunk balance: %.1f ps a delay buffer" $step]
    }
    set latest {}
    dict for {inst value} $arrivals {
      lassign $value clock arrival
      if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
        dict set latest $clock $arrival
      }
    }
    set added {}
    dict for {inst value} $arrivals {
      lassign $value clock arrival
      set early [expr {[dict get $latest $clock] - $arrival}]
      # the first round puts in half the buffers that the guessed delay gives, so that a low guess cannot overshoot
      set count [expr {int(($round == 1 ? floor($early / max(2.0 * $step, 5.0)) : round($early / max($step, 5.0))))}]
      puts [format "round %d %s %s: %.1f ps at SS, %.1f ps early, %d delay buffers" $round $clock [$inst getName] $arrival $early $count]
      if {$early < 6.0 || $count < 1} continue
      lassign [$inst getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$inst getName]/A] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name delay_[$inst getName] -net_name delay_[$inst getName]_net
      }
      dict set added $inst $count
    }
    set previous $arrivals
    if {![dict size $added]} break
  }

  # the spread that the last round leaves
  estimate_parasitics -placement
  set arrivals [tap_arrivals]
  foreach clock [lsort -unique [lmap {inst value} $arrivals {lindex $value 0}]] {
    set times [lmap {inst value} $arrivals {expr {[lindex $value 0] eq $clock ? [lindex $value 1] : [continue]}}]
    puts [format "clock trunk %s: taps from %.1f to %.1f ps at SS" $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  balance_early_registers $step
  detailed_placement
  estimate_parasitics -placement
}

# registers early against their clock's mean
# The tree builder balances each tap's subtree on its own, and a few registers close to a tap come out early
# (run P18: five u_rx_fifo entries 46 to 60 ps before the rx_clk mean). Each net's early registers get a chain of
# delay buffers of their own, ahead of their clock pins alone.
proc balance_early_registers {step} {
  global clock_trunks delay_buffer
  set latencies [::clock_arrival::latencies]
  set chains 0
  foreach clock [dict keys $clock_trunks] {
    if {![dict exists $latencies $clock]} continue
    # registers only: partition, SRAM and PHY clock pins have targets of their own
    set arrivals {}
    dict for {pin corners} [dict get $latencies $clock] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
      dict set arrivals $pin [sta::time_sta_ui [dict get $corners SS]]
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set early_pins {}
    dict for {pin arrival} $arrivals {
      if {$arrival < $mean - 20.0} {
        set db_pin [sta::sta_to_db_pin $pin]
        dict lappend early_pins [[$db_pin getNet] getName] [list $pin $arrival]
      }
    }
    dict for {net members} $early_pins {
      set times [lmap member $members {lindex $member 1}]
      set early [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
      set count [expr {max(1, int(round($early / max($step, 5.0))))}]
      set pins [lmap member $members {lindex $member 0}]
      lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set name delay_early_${clock}_$chains
      insert_buffer -buffer_cell $delay_buffer -load_pins $pins -location $location \
        -buffer_name $name -net_name ${name}_net
      # each further buffer goes ahead of the one that drives the registers
      set driver [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
      for {set index 1} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$driver getName]/A] -location $location \
          -buffer_name $name -net_name ${name}_net
      }
      puts [format "%s: %d registers on %s %.1f ps before the mean of %.1f ps at SS, %d delay buffers" \
        $clock [llength $pins] $net $early $mean $count]
      incr chains
    }
  }
  if {$chains} {
    estimate_parasitics -placement
    set latencies [::clock_arrival::latencies]
    foreach clock [dict keys $clock_trunks] {
      if {![dict exists $latencies $clock]} continue
      set values {}
      dict for {pin corners} [dict get $latencies $clock] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
          lappend values [sta::time_sta_ui [dict get $corners SS]]
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "clock %s: registers %.1f to %.1f ps about their mean at SS" $clock \
        [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
    }
  }
}
