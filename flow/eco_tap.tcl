set corners {SS FF}
source flow/common.tcl

# far clock hops on the routed top
# the tree stage sizes each hop from a trunk as a straight wire. The hop from the RX trunk to the tap of the rx
# reset synchronizer and u_rx_fifo.u_rx_flush in the spine band cannot cross the front_end column, where M1 to M6
# are blocked and M7 runs upright only, so it runs around the column's south end (about 290 um for 103 um) and
# breaks the slew limit. Repeaters are spaced along the hop's global-route guides instead of the straight line,
# so that none is legalized beside the column with the detour still ahead of it. Slew grows with the square of a
# piece's length, and pieces of up to 150 um are enough.
set slew_limit 280.0
set hop_limit 150.0

read_db $build/5_5_vt.odb
set ::clock_tree_built 1
load_design
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]

# extracted wires, unchanged by the threshold swap stage
foreach corner_name $corners {
  read_spef -corner $corner_name $build/5_4_eco3.spef
}
report_stage tap_before

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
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

proc pieces {length} {
  global hop_limit
  return [expr {max(1, int(ceil($length / $hop_limit)))}]
}

proc hop_length {net iterm} {
  set from [pin_location [$net getFirstOutput]]
  set to [pin_location $iterm]
  return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# the hop's path along its guides, as a list of points in um from the driver to the pin
proc guide_path {net iterm} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    error "net [$net getName] has no global-route guides"
  }
  lassign [[$net getFirstOutput] getAvgXY] found fx fy
  lassign [$iterm getAvgXY] found tx ty
  set count [llength $boxes]
  # the box nearest each end
  foreach end {from to} px [list $fx $tx] py [list $fy $ty] {
    set best 1e30
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] x0 y0 x1 y1
      set gap [expr {max(0, $x0 - $px, $px - $x1) + max(0, $y0 - $py, $py - $y1)}]
      if {$gap < $best} {
        set best $gap
        set node($end) $i
      }
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] x0 y0 x1 y1
    set centre($i) [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    set distance($i) 1e30
    set done($i) 0
  }
  # shortest chain of touching boxes, by the distance between their centres
  set distance($node(from)) 0.0
  set previous($node(from)) -1
  while 1 {
    set current -1
    for {set i 0} {$i < $count} {incr i} {
      if {!$done($i) && $distance($i) < 1e30 && ($current < 0 || $distance($i) < $distance($current))} {
        set current $i
      }
    }
    if {$current < 0 || $current == $node(to)} break
    set done($current) 1
    lassign [lindex $boxes $current] a0 b0 a1 b1
    lassign $centre($current) cx cy
    for {set i 0} {$i < $count} {incr i} {
      if {$done($i)} continue
      lassign [lindex $boxes $i] x0 y0 x1 y1
      if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
        lassign $centre($i) ix iy
        set step [expr {$distance($current) + abs($ix - $cx) + abs($iy - $cy)}]
        if {$step < $distance($i)} {
          set distance($i) $step
          set previous($i) $current
        }
      }
    }
  }
  if {$distance($node(to)) >= 1e30} {
    error "the guides of net [$net getName] do not join its driver to [[$iterm getInst] getName]"
  }
  set chain {}
  for {set i $node(to)} {$i >= 0} {set i $previous($i)} {
    set chain [linsert $chain 0 $i]
  }
  # through the middle of each overlap, so that the path stays inside the boxes
  set points [list [list $fx $fy]]
  for {set k 1} {$k < [llength $chain]} {incr k} {
    lassign [lindex $boxes [lindex $chain [expr {$k - 1}]]] a0 b0 a1 b1
    lassign [lindex $boxes [lindex $chain $k]] x0 y0 x1 y1
    lappend points [list [expr {(max($a0, $x0) + min($a1, $x1)) / 2.0}] [expr {(max($b0, $y0) + min($b1, $y1)) / 2.0}]]
  }
  lappend points [list $tx $ty]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap point $points {list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]}]
}
proc path_length {points} {
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}
# the point at a given distance along the path
proc path_point {points at} {
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$piece > 0 && $at <= $piece} {
      set fraction [expr {$at / $piece}]
      return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    set at [expr {$at - $piece}]
  }
  return [lindex $points end]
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

# repeaters along the guides, from the far end back, evenly spaced
set repeaters 0
foreach hop $hops {
  lassign $hop net_name iterm slew
  set net [$block findNet $net_name]
  set path [guide_path $net $iterm]
  set length [path_length $path]
  set count [pieces $length]
  set load $iterm
  for {set step [expr {$count - 1}]} {$step > 0} {incr step -1} {
    set location [path_point $path [expr {$length * $step / $count}]]
    set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $pin] -location $location \
      -buffer_name clkbuf_tap_repeat_$repeaters -net_name clknet_tap_repeat_$repeaters
    set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
    puts [format "  repeater %d at %.1f %.1f um" $repeaters {*}$location]
    incr repeaters
  }
  puts [format "%s: %.1f ps of slew at %s, %.1f um along its guides (%.1f um end to end), %d repeaters" \
    $net_name $slew [[$iterm getInst] getName] $length [hop_length $net $iterm] [expr {$count - 1}]]
}

# only new cells move in legalization
proc legalize_new {} {
  global placed_before
  set block [ord::get_db_block]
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
}
legalize_new
foreach inst [$block getInsts] {
  if {[string match clkbuf_tap_repeat_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "  %s legalized at %.1f %.1f um" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

puts "$repeaters repeaters"
report_stage tap_changed

check_placement -verbose

global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_tap.rpt
global_connect

# only the nets of the new repeaters are routed again, and every other wire stays as the last ECO round left it
foreach inst [$block getInsts] {
  if {[info exists placed_before([$inst getName])]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set_thread_count 8
detailed_route -output_drc $build/reports/tap_drc.rpt -verbose 1
write_stage 5_6_tap
