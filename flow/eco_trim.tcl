set corners {SS FF}
source flow/common.tcl

# late trunk taps on the routed top
# the tree stage balances each trunk tap by a chain of delay buffers at the tap, sized on the placement estimate
# of the wire from the trunk. Where the routed hop is slower or faster than that estimate, or where flow/eco_tap.tcl
# has repeated it, the tap's registers come late. Here a tap whose registers are on average more than late_limit
# after their clock's register mean, on the extraction of the repeated top (5_6_tap), loses delay buffers from
# the end of its chain, each removal taken where it brings the tap nearer the mean by the buffer's extracted
# delay. The chain's first buffer, which takes the hop, stays. A tap that comes early is reported and left: this
# stage adds no delay.
set late_limit 20.0

read_db $build/5_6_tap.odb
set ::clock_tree_built 1
load_design
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]
source flow/clock_late.tcl

foreach corner_name $corners {
  read_spef -corner $corner_name $build/5_6_tap.spef
}
report_stage trim_before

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

proc arrival {iterm} {
  return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# late taps and their chains
set extracted [leaf_means]
set chains [dict create]
dict for {leaf offset} $extracted {
  if {$offset < -$late_limit} {
    puts [format "leaf %s %+.1f ps at SS is early; left as it is" $leaf $offset]
  }
  if {$offset <= $late_limit} continue
  set chain [delay_chain $leaf]
  if {[llength $chain] < 2} {
    puts [format "leaf %s %+.1f ps at SS has no delay buffer to remove" $leaf $offset]
    continue
  }
  dict lappend chains [[lindex $chain 0] getName] $leaf
}

set removals {}
dict for {head leaves} $chains {
  set chain [delay_chain [lindex $leaves 0]]
  set offset -1e9
  foreach leaf $leaves {
    set offset [expr {max($offset, [dict get $extracted $leaf])}]
  }
  set steps {}
  foreach inst [lrange $chain 1 end] {
    lappend steps [expr {[arrival [$inst findITerm Y]] - [arrival [$inst findITerm A]]}]
  }
  set left $offset
  set count 0
  foreach step [lreverse $steps] {
    if {abs($left - $step) >= abs($left)} break
    set left [expr {$left - $step}]
    incr count
  }
  lappend removals {*}[lrange $chain [expr {[llength $chain] - $count}] end]
  puts [format "tap of %s: %+.1f ps at SS, %d of %d delay buffers out (%s ps), %+.1f ps expected" \
    [join $leaves ", "] $offset $count [llength $chain] [join [lmap step $steps {format %.1f $step}] " "] $left]
}

if {[llength $removals]} {
  global_route -start_incremental
  grt::have_routes
  # the cell that each removed buffer drives, whose input net takes the merged wire
  set sinks {}
  foreach inst $removals {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks [[$iterm getInst] getName]
      }
    }
  }
  set names [lmap inst $removals {$inst getName}]
  foreach name $names {
    remove_buffers [list [get_cells $name]]
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_trim.rpt
  global_connect
  foreach name $sinks {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm A] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_thread_count 8
  detailed_route -output_drc $build/reports/trim_drc.rpt -verbose 1
}
puts "[llength $removals] delay buffers removed"
write_stage 5_7_trim
