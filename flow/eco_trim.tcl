set corners {SS FF}
source flow/common.tcl

# late trunk taps on the routed top
# a tap whose registers come more than late_limit after their clock's register mean at SS or FF, on the
# extraction of the repeated top, loses delay buffers from the end of its chain. Wires keep their delay at FF
# under the kit's single set of extraction rules while cells speed up by a third, so a tap behind a long hop is
# later at FF than at SS. The count removed is therefore the one that is best at the worse corner. The chain's
# first buffer stays, and an early tap is only reported, because this stage adds no delay.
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

# {leaf {corner {earliest latest}}}: the offsets of each leaf's registers from their clock's register mean, in ps
proc leaf_extremes {} {
  global corners
  set extremes [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner_name $corners {
      set sum 0.0
      dict for {pin times} $pins {
        set sum [expr {$sum + [dict get $times $corner_name]}]
      }
      set mean [expr {$sum / [dict size $pins]}]
      dict for {pin times} $pins {
        set leaf [[[sta::sta_to_db_pin $pin] getNet] getName]
        set offset [sta::time_sta_ui [expr {[dict get $times $corner_name] - $mean}]]
        if {[dict exists $extremes $leaf $corner_name]} {
          lassign [dict get $extremes $leaf $corner_name] early late
          dict set extremes $leaf $corner_name [list [expr {min($early, $offset)}] [expr {max($late, $offset)}]]
        } else {
          dict set extremes $leaf $corner_name [list $offset $offset]
        }
      }
    }
  }
  return $extremes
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

# a buffer's delay at each corner, between the clock arrivals at its pins
proc buffer_delays {inst} {
  global corners
  set delays {}
  foreach name {A Y} {
    set pin [sta::find_pin [$inst getName]/$name]
    set arrivals($name) [dict values [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]]
  }
  foreach corner_name $corners {
    lappend delays [sta::time_sta_ui [expr {[dict get [lindex $arrivals(Y) 0] $corner_name] - \
      [dict get [lindex $arrivals(A) 0] $corner_name]}]]
  }
  return $delays
}

# late taps and their chains
set extremes [leaf_extremes]
set chains [dict create]
dict for {leaf by_corner} $extremes {
  set late -1e9
  set early 1e9
  foreach corner_name $corners {
    lassign [dict get $by_corner $corner_name] low high
    set late [expr {max($late, $high)}]
    set early [expr {min($early, $low)}]
  }
  if {$late <= $late_limit} {
    if {$early < -$late_limit} {
      puts [format "leaf %s from %+.1f ps is early; left as it is" $leaf $early]
    }
    continue
  }
  set chain [delay_chain $leaf]
  if {[llength $chain] < 2} {
    puts [format "leaf %s to %+.1f ps has no delay buffer to remove" $leaf $late]
    continue
  }
  dict lappend chains [[lindex $chain 0] getName] $leaf
}

set removals {}
dict for {head leaves} $chains {
  set chain [delay_chain [lindex $leaves 0]]
  # the tap's registers at each corner
  set spans {}
  foreach corner_name $corners {
    set low 1e9
    set high -1e9
    foreach leaf $leaves {
      lassign [dict get $extremes $leaf $corner_name] early late
      set low [expr {min($low, $early)}]
      set high [expr {max($high, $late)}]
    }
    lappend spans [list $low $high]
  }
  set delays [lmap inst [lrange $chain 1 end] {buffer_delays $inst}]
  # the worst offset from the mean after removing the last count buffers, over both corners
  set best_count 0
  set best_worst 1e9
  for {set count 0} {$count <= [llength $delays]} {incr count} {
    set worst 0.0
    set index 0
    foreach corner_name $corners span $spans {
      set saved 0.0
      foreach delay [lrange $delays [expr {[llength $delays] - $count}] end] {
        set saved [expr {$saved + [lindex $delay $index]}]
      }
      lassign $span low high
      set worst [expr {max($worst, abs($low - $saved), abs($high - $saved))}]
      set after($corner_name) [format "%+.1f to %+.1f" [expr {$low - $saved}] [expr {$high - $saved}]]
      incr index
    }
    if {$worst < $best_worst} {
      set best_worst $worst
      set best_count $count
      set expected [join [lmap corner_name $corners {format "%s %s" $corner_name $after($corner_name)}] ", "]
    }
  }
  lappend removals {*}[lrange $chain [expr {[llength $chain] - $best_count}] end]
  puts [format "tap of %s: %s ps; %d of %d delay buffers out (%s ps at %s), %s ps expected" \
    [join $leaves ", "] [join [lmap corner_name $corners span $spans {format "%s %+.1f to %+.1f" $corner_name {*}$span}] ", "] \
    $best_count [llength $chain] [join [lmap delay $delays {join [lmap value $delay {format %.1f $value}] /}] " "] \
    [join $corners /] $expected]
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
