set corners {SS FF}
source flow/common.tcl

# the ECO runs in three rounds: the first on the routed top (5_2_route to 5_3_eco), the second on the first's
# routed result with its own extraction (5_3_eco to 5_4_eco2), the third likewise on the second's (5_4_eco2 to
# 5_4_eco3), since each repairs on the router's estimate of the nets that it changes. In run P16 the first round's
# routed result fell 38.5 ps of setup and 4.3 ps of hold short of that estimate, and in run P23 a net that the
# second round made came to 326 ps of slew once routed against the limit of 320 ps.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco"}]
# eco, eco2 and eco3, which name the rounds' reports and new cells
set round [regsub {^5_[0-9]+_} $eco_output ""]
read_db $build/$eco_input.odb
set ::clock_tree_built 1
load_design
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# late and early register leaves (flow/clock_late.tcl): threshold swaps of their clock buffers, measured on the
# extracted wires, which the swaps leave valid. Both rounds run it, each on its own extraction. In run P22 the
# first round moved late leaves to new buffers and the second moved more; both were timed on a wire estimate that
# missed the new pins, and the second round's routed result missed hold by 22.0 ps at FF between registers of the
# moved leaves (u_rx_fifo.g_entry[6]). The swaps come ahead of the router's incremental mode and the parasitic
# estimate: made after them, in run P24, they stopped the electrical repair with EST-0104 (inconsistent
# parasitics state).
foreach corner_name $corners {
  read_spef -corner $corner_name $build/$eco_input.spef
}
source flow/clock_late.tcl
swap_clock_vt 20.0 22.0 4

# on a routed design the resizer builds each buffer tree from the net's global route, and the router holds none
# until it loads the guides, so the setup repair stopped at RSZ-0074
global_route -start_incremental
grt::have_routes

# parasitics of the routed wires at both corners, over the router's estimate. A net that the repair changes is
# estimated again from its global route. With the extracted parasitics alone, the resizer gave changed nets no
# wire at all (EST-0027), and in run P14 its hold buffers took 193 ps from mem_req_ready's setup path once routed.
# The extraction runs in a session of its own (flow/extract.tcl), because extract_parasitics rewrites every
# routed wire and drops the router's end extensions.
estimate_parasitics -global_routing
foreach corner_name $corners {
  read_spef -corner $corner_name $build/$eco_input.spef
}
report_stage ${round}_before

# the legalizer's grid is built with every cell locked, since buffer insertion places through it and crashed
# without it (SIGFPE in dpl::Opendp::pointOffMacro)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# placement before the changes
proc instance_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach inst [$block getInsts] {
  set placed_before([$inst getName]) [instance_state $inst]
}

# clock pins of the port registers of each clock, by their database pins: the registers at the ends of timed paths
# from the inputs and to the outputs. For rx_clk and tx_clk these are the reset synchronizers, whereas sign-off
# counts other registers of those clocks (u_rx_fifo.u_rx_flush.foreign in run P16).
set port_clocks {core_clk rx_clk tx_clk}
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc port_registers {} {
  global port_clocks
  # scan ports are held in functional mode and have no port registers there
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {![string match scan_* $name] && $name ne "test_mode"} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set endpoints {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    lappend endpoints [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    lappend endpoints [get_property $path startpoint]
  }
  set clock_pins [dict create]
  foreach clock $port_clocks {
    dict set clock_pins $clock [dict create]
  }
  foreach endpoint $endpoints {
    if {[string first / [get_full_name $endpoint]] < 0} continue
    foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
      if {[get_property $pin lib_pin_name] ne "CLK"} continue
      foreach clock [get_property $pin clocks] {
        set clock [get_name $clock]
        if {$clock in $port_clocks} {
          dict set clock_pins $clock [sta::sta_to_db_pin $pin] $pin
        }
      }
    }
  }
  return $clock_pins
}
proc arrival_spread {pins} {
  set arrivals [dict create]
  set sum 0.0
  dict for {iterm pin} $pins {
    dict set arrivals $iterm [clock_arrival $pin]
    set sum [expr {$sum + [dict get $arrivals $iterm]}]
  }
  set mean [expr {$sum / [dict size $pins]}]
  set early 0.0
  set late 0.0
  dict for {iterm arrival} $arrivals {
    set early [expr {min($early, $arrival - $mean)}]
    set late [expr {max($late, $arrival - $mean)}]
  }
  return [list $mean $early $late $arrivals]
}
proc report_port_registers {when} {
  global port_pins
  dict for {clock pins} $port_pins {
    if {[dict size $pins] == 0} continue
    lassign [arrival_spread $pins] mean early late
    puts [format "%s port registers %s: %d, mean %.1f ps, %.1f to %.1f ps about it at SS" \
      $clock $when [dict size $pins] $mean $early $late]
  }
}
proc load_pins {net_name {iterms all}} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] ne "input"} continue
    if {$iterms eq "all" || [lsearch -exact $iterms [sta::sta_to_db_pin $pin]] >= 0} {
      lappend loads $pin
    }
  }
  return $loads
}
set port_pins [port_registers]
report_port_registers before

# clock slew on long leaves
# a leaf whose sinks lie far from its driver (one rx_clk leaf runs 100 um along the south strip) exceeds the
# 60 ps clock slew limit on its wire alone. Its sinks are grouped by place and fed through a chain of buffers,
# a buffer at each group, driven from the leaf net itself, and repeaters on long hops. In run P16 the groups formed
# a chain in order of distance, and u_rx_fifo.u_rx_flush.foreign, one of the two rx_clk registers on port paths
# at sign-off, came behind two buffers of it and 145.6 ps after the other one (port-register skew 72.8 ps
# against 57.1 ps). This step runs ahead of the port-register balancing below, which then sees its delays.
set slew_limit 55.0
set group_radius 15.0
set hop_limit 30.0
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc point_between {a b fraction} {
  return [list [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}] \
    [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]]
}
proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}
set slow_nets {}
foreach pin [slow_clock_pins $slew_limit] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[lsearch -exact $slow_nets [$net getName]] < 0} {
    lappend slow_nets [$net getName]
  }
}
set chain 0
foreach net_name $slow_nets {
  set net [$block findNet $net_name]
  set source [pin_location [$net getFirstOutput]]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [list [distance $source [pin_location $iterm]] $iterm [pin_location $iterm]]
    }
  }
  set groups {}
  foreach sink [lsort -real -index 0 $sinks] {
    lassign $sink reach iterm location
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {[distance [lindex $groups $index 0] $location] <= $group_radius} {
        lset groups $index 1 [concat [lindex $groups $index 1] [list $iterm]]
        lset groups $index 2 [concat [lindex $groups $index 2] [list $location]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $location [list $iterm] [list $location]]
    }
  }
  # each group gets a buffer of its own on the leaf net, with repeaters on a hop longer than the limit, so that
  # no sink comes behind more than its group's buffer and the repeaters on its own hop
  set links {}
  set stop 0
  foreach group $groups {
    lassign $group seed iterms locations
    set x 0.0
    set y 0.0
    foreach location $locations {
      set x [expr {$x + [lindex $location 0]}]
      set y [expr {$y + [lindex $location 1]}]
    }
    set centre [list [expr {$x / [llength $locations]}] [expr {$y / [llength $locations]}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [load_pins $net_name $iterms] -location $centre \
      -buffer_name clkbuf_${round}_slew_${chain}_$stop -net_name clknet_${round}_slew_${chain}_$stop
    set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
    lappend links [list [$buffer getName] $source $centre]
    incr stop
  }

  # repeaters on hops longer than the limit, from the far end back
  foreach link $links {
    lassign $link buffer from to
    set hops [expr {int(ceil([distance $from $to] / $hop_limit))}]
    set load [[$block findInst $buffer] findITerm A]
    for {set hop [expr {$hops - 1}]} {$hop > 0} {incr hop -1} {
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [load_pins [[$load getNet] getName] [list $load]] \
        -location [point_between $from $to [expr {double($hop) / $hops}]] \
        -buffer_name clkbuf_${round}_slew_${chain}_$stop -net_name clknet_${round}_slew_${chain}_$stop
      set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
      incr stop
    }
  }
  puts [format "%s: %d sinks in %d groups, %d buffers" $net_name [llength $sinks] [llength $groups] $stop]
  incr chain
}
# the new clock nets get the router's estimate, the others keep their extracted parasitics. The nets that the
# buffers split keep their extracted wire with the pins that left them unconnected (STA-1651).
suppress_message STA 1651
estimate_parasitics -global_routing
foreach corner_name $corners {
  read_spef -corner $corner_name $build/$eco_input.spef
}
report_port_registers "after the chains"

# port-register skew
# the tree builder gave the taps below the trunk subtrees of unequal depth, and the port registers on the
# shallow ones (the north strip's west end, the reset synchronizer, one RX leaf) came 51 to 75 ps before the
# mean at SS, against a limit of 55.6 ps. Each such group gets delay buffers at the head of its subtree, on the
# highest net that feeds no port register of its clock that is not early, and no clock pin of a partition, SRAM
# or PHY below a buffer, until its mean comes near the target. The clock pins of such blocks on that net itself
# stay ahead of the buffers. In run P16 the climb reached a trunk net, and its two delay buffers also delayed
# u_front_end's clock pin, whose registers then came 137.2 ps after the top's register mean against the plan's
# 50 ps.
set early_limit 40.0
set target_offset 20.0
proc clock_driver_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[string match BUF* $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[clock_sinks [$output getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc block_pin {pin} {
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}
set group 0
foreach clock $port_clocks {
  set clock_pins [dict get $port_pins $clock]
  if {[dict size $clock_pins] < 2} continue
  lassign [arrival_spread $clock_pins] clock_mean early late clock_arrivals
  set heads {}
  dict for {iterm arrival} $clock_arrivals {
    if {$arrival - $clock_mean > -$early_limit} continue
    set net [$iterm getNet]
    while {1} {
      set above [clock_driver_net $net]
      if {$above eq "NULL"} break
      set keep 0
      foreach sink [clock_sinks $above] {
        if {[dict exists $clock_arrivals $sink] && [dict get $clock_arrivals $sink] - $clock_mean > -$early_limit} {
          set keep 1
          break
        }
        if {[[[$sink getInst] getMaster] isBlock]} {
          set keep 1
          break
        }
      }
      if {$keep} break
      set net $above
    }
    if {[lsearch -exact $heads [$net getName]] < 0} {
      lappend heads [$net getName]
    }
  }
  foreach head $heads {
    set net [$block findNet $head]
    set loads {}
    set kept 0
    foreach pin [load_pins $head] {
      if {[block_pin $pin]} {
        incr kept
      } else {
        lappend loads $pin
      }
    }
    if {[llength $loads] == 0} continue
    set x 0
    set y 0
    foreach pin $loads {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $loads]}]] \
      [ord::dbu_to_microns [expr {$y / [llength $loads]}]]]
    set members {}
    foreach sink [clock_sinks $net] {
      if {[dict exists $clock_pins $sink]} {
        lappend members [dict get $clock_pins $sink]
      }
    }
    set target [expr {$clock_mean - $target_offset}]
    set buffers 0
    while {1} {
      set sum 0.0
      foreach pin $members {
        set sum [expr {$sum + [clock_arrival $pin]}]
      }
      set mean [expr {$sum / [llength $members]}]
      if {$mean >= $target - 8.0 || $buffers == 4} break
      incr buffers
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -location $location \
        -buffer_name clkbuf_${round}_skew_$group -net_name clknet_${round}_skew_$group
    }
    puts [format "%s %s: %d port registers at %.1f ps at SS after %d delay buffers, target %.1f ps, %d block clock pins kept ahead" \
      $clock $head [llength $members] $mean $buffers $target $kept]
    incr group
  }
}
# the extracted parasitics again over the router's estimate, now with the delay buffers' nets
estimate_parasitics -global_routing
foreach corner_name $corners {
  read_spef -corner $corner_name $build/$eco_input.spef
}
foreach pin [slow_clock_pins $slew_limit] {
  puts [format "clock slew %.1f ps at SS on %s after the clock changes" [get_property $pin slew_max] [get_full_name $pin]]
}
report_port_registers "after the clock changes"
report_stage ${round}_clock

# slew on the routed wires. The placement estimate kept every slew within 320 ps, and the extracted top of run
# P13 had 129 pins over at SS (up to 476 ps) on the loads of high-fanout placement buffers and on 110 to 190 um
# wires, such as those to the mem_req_wdata port buffers.
repair_design -slew_margin 20 -cap_margin 10

# buffer removal crashed this step twice on the routed front_end (segmentation fault in UnbufferMove::doMove)
# The margins allow for the detailed route along the kept guides: in run P16 the ECO's estimate gave setup
# +14.5 ps and hold +3.1 ps at a margin of 10 ps and 3 ps, and sign-off of the routed result -24.0 ps and -1.2 ps.
repair_timing -setup -setup_margin 20 -skip_buffer_removal
repair_timing -hold -hold_margin 5

# hold buffers on the north input nets took up to 70 ps of setup from their other loads, and a second setup pass
# wins most of it back, as in routing
repair_timing -setup -setup_margin 20 -skip_buffer_removal
report_stage ${round}_repaired

# only new and resized cells move in legalization, so that the guides of the other nets still reach their pins
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed_before($name)] && [lindex $placed_before($name) 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the changed nets are routed globally around the guides of the others
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_${round}.rpt
global_connect

# every wire is routed again in detail along the guides. With the wires of unchanged nets kept, the detailed
# router stopped in its second round with DRT-1231 (a pin without access point) on a kept net beside the ECO's
# cells. The guides hold each unchanged net, clock nets too, where it was, whereas the fresh global route of run
# P15 moved them all.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed_before($name)] || $placed_before($name) ne [instance_state $inst]} {
    incr changed
  }
}
set wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts [format "%d cells new, resized or moved, %d wires removed" $changed $wires]

# the router's result depends on its thread count, so the count is fixed here as in routing
set_thread_count 8
detailed_route -output_drc $build/reports/${round}_drc.rpt -verbose 1
write_stage $eco_output
