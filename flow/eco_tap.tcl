set corners {SS FF}
source flow/common.tcl

# far trunk taps on the routed top
# the tree stage balances each trunk tap by a chain of delay buffers at the tap, sized on the placement estimate
# of the wire from the trunk. In run P26 the nine rx_clk registers of u_rx_fifo.u_rx_flush and the rx reset
# synchronizer were placed in the spine band, 100 um east of the RX trunk. On the routed wires that hop took
# 119 ps and 359 ps of slew at SS (limit 320 ps), and the tap's registers came 85 ps after the rx_clk register
# mean, with every buffer of the chain already on SLVT from the ECO rounds. Here a clock hop whose far pin is over
# the slew limit gets repeaters, and a late tap loses delay buffers from its chain. Both are sized on the extracted
# wires: the router's estimate of the changed nets put the same tap 54 ps later after a repeater instead of
# earlier, so it is not used. A hop of wire delay W split into k pieces is taken to keep W / k of it, plus
# repeater_delay for each repeater, and the chain's first buffer to fall to the chain's median delay once its
# input slew is repaired.
set slew_limit 280.0
set hop_limit 60.0
set late_limit 20.0
set early_limit 22.0
set repeater_delay 20.0

read_db $build/5_5_vt.odb
set ::clock_tree_built 1
load_design
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]
source flow/clock_late.tcl

# extracted wires, unchanged by the threshold swap stage
foreach corner_name $corners {
  read_spef -corner $corner_name $build/5_4_eco3.spef
}
report_stage tap_before

proc leaf_means {} {
  set means [dict create]
  dict for {leaf entries} [clock_leaf_offsets] {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    dict set means $leaf [expr {$sum / [llength $entries]}]
  }
  return $means
}

# the delay buffers of the single-sink chain above a leaf, nearest the trunk first
proc delay_chain {leaf} {
  set block [ord::get_db_block]
  set chain {}
  set net [$block findNet $leaf]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr sinks
      }
    }
    if {[string match delay_* [$inst getName]] && $sinks == 1} {
      set chain [linsert $chain 0 $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# late taps and their chains, on the extraction
set extracted [leaf_means]
set chains [dict create]
dict for {leaf offset} $extracted {
  if {$offset <= $late_limit} continue
  set chain [delay_chain $leaf]
  if {![llength $chain]} {
    puts [format "leaf %s +%.1f ps at SS has no delay chain" $leaf $offset]
    continue
  }
  dict lappend chains [[lindex $chain 0] getName] $leaf
}

# clock hops over the slew limit
set hops {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getMaster] eq "NULL"} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin slew_max] > $slew_limit} {
      lappend hops [list [$net getName] $iterm [get_property $pin slew_max]]
    }
  }
}

# expected change of each late tap, from the extracted arrivals before any change
proc arrival {iterm} {
  return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
proc pieces {length} {
  global hop_limit
  return [expr {int(ceil($length / $hop_limit))}]
}
proc hop_length {net iterm} {
  set from [pin_location [$net getFirstOutput]]
  set to [pin_location $iterm]
  return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set removals [dict create]
dict for {head leaves} $chains {
  set chain [delay_chain [lindex $leaves 0]]
  set offset -1e9
  foreach leaf $leaves {
    set offset [expr {max($offset, [dict get $extracted $leaf])}]
  }
  set steps {}
  foreach inst $chain {
    lappend steps [expr {[arrival [$inst findITerm Y]] - [arrival [$inst findITerm A]]}]
  }
  set median [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
  set gain 0.0
  set input [[lindex $chain 0] findITerm A]
  foreach hop $hops {
    lassign $hop net_name iterm slew
    if {$iterm ne $input} continue
    set net [$block findNet $net_name]
    set wire [expr {[arrival $iterm] - [arrival [$net getFirstOutput]]}]
    set count [pieces [hop_length $net $iterm]]
    set gain [expr {$wire - $wire / $count - ($count - 1) * $repeater_delay + [lindex $steps 0] - $median}]
  }
  set left [expr {$offset - $gain}]
  set count 0
  foreach step [lreverse $steps] {
    if {abs($left - $step) >= abs($left)} break
    set left [expr {$left - $step}]
    incr count
  }
  dict set removals $head [lrange $chain [expr {[llength $chain] - $count}] end]
  puts [format "tap of %s: %+.1f ps at SS, %.1f ps expected from its hop, %d of %d delay buffers out, %+.1f ps expected" \
    [join $leaves ", "] $offset $gain $count [llength $chain] $left]
}

# the router keeps the guides of the nets that the changes leave alone. It loads them for the estimate, without
# which the buffer insertion stopped at GRT-0703 (no segment at the pin position).
global_route -start_incremental
grt::have_routes
estimate_parasitics -global_routing
foreach corner_name $corners {
  read_spef -corner $corner_name $build/5_4_eco3.spef
}

# the legalizer's grid is built with every cell locked, since buffer insertion places through it (SIGFPE in
# dpl::Opendp::pointOffMacro without it, as in the ECO rounds)
set locked {}
foreach inst [$block getInsts] {
  set placed_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# repeaters from the far end back, evenly spaced
set repeaters 0
foreach hop $hops {
  lassign $hop net_name iterm slew
  set from [pin_location [[$block findNet $net_name] getFirstOutput]]
  set to [pin_location $iterm]
  set length [hop_length [$block findNet $net_name] $iterm]
  set count [pieces $length]
  set load $iterm
  for {set step [expr {$count - 1}]} {$step > 0} {incr step -1} {
    set fraction [expr {double($step) / $count}]
    set location [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
      [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
    set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $pin] -location $location \
      -buffer_name clkbuf_tap_repeat_$repeaters -net_name clknet_tap_repeat_$repeaters
    set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
    incr repeaters
  }
  puts [format "%s: %.1f ps of slew at %s, %.1f um, %d repeaters" $net_name $slew \
    [[$iterm getInst] getName] $length [expr {$count - 1}]]
}
set removed 0
dict for {head chain} $removals {
  foreach inst $chain {
    remove_buffers [list [get_cells [$inst getName]]]
    incr removed
  }
}
puts "$repeaters repeaters, $removed delay buffers removed"
report_stage tap_changed

# only new cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed_before($name)] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_tap.rpt
global_connect

# every wire again along the guides, as in the ECO rounds (flow/eco_top.tcl)
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_thread_count 8
detailed_route -output_drc $build/reports/tap_drc.rpt -verbose 1
write_stage 5_6_tap
