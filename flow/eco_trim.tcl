set corners {SS FF}
source flow/common.tcl

# late trunk taps on the routed top
# a tap whose registers come more than late_limit after their clock's register mean at SS or FF, on the
# extraction of the repeated top, loses delay buffers from the end of its chain. Wires keep their delay at FF
# under the kit's single set of extraction rules while cells speed up by a third, so a tap behind a long hop is
# later at FF than at SS. The count removed is therefore the one that is best at the worse corner. The chain's
# first buffer stays, and an early register tap is only reported, because this stage adds no delay buffer.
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

# early partition taps
# a partition's registers are clocked at its clock pin plus the mean insertion written beside its view at each
# corner. The tree sets a partition tap's delay in whole delay buffers of about 26 ps at SS, so a partition can
# come several ps before the top's register mean. Flat timing takes the partitions' registers into the mean by
# which the port budgets are set, and the top's sign-off on the views does not, so the flat budgets are then
# set against an earlier register: the partitions of run P31 came 1.3 to 6.4 ps early at SS, and the flat
# reference register was 3.3 ps earlier than the one on the views. An early tap gets the delay buffers of its
# chain swapped from LVT to the RVT cell of the same size, nearest the partition first, as long as each swap
# brings its registers nearer the mean at the worse of SS and FF. A swap keeps footprint, pins and wires, so the
# extraction stays valid and each step is measured as it is.

# {instance {corner offset}}: each partition's registers from the top's register mean of their clock, in ps
proc partition_offsets {} {
  global corners
  set means [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner_name $corners {
      set sum 0.0
      dict for {pin times} $pins {
        set sum [expr {$sum + [dict get $times $corner_name]}]
      }
      dict set means $clock $corner_name [expr {$sum / [dict size $pins]}]
    }
  }
  set offsets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {front_end bank_slice}} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property $pin is_clock]} continue
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict size $arrivals] != 1} {
        error "[get_full_name $pin] is reached by [dict size $arrivals] clocks"
      }
      set clock [lindex [dict keys $arrivals] 0]
      foreach corner_name $corners {
        set file $::env(BUILD_DIR)/$master/views/${master}_[string tolower $corner_name]_insertion.txt
        set channel [open $file]
        set insertion [string trim [read $channel]]
        close $channel
        if {![string is double -strict $insertion]} {
          error "$file gives no insertion"
        }
        dict set offsets [$inst getName] $corner_name [expr {[sta::time_sta_ui [expr \
          {[dict get $arrivals $clock $corner_name] - [dict get $means $clock $corner_name]}]] + $insertion}]
      }
    }
  }
  return $offsets
}

proc worse_offset {by_corner} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $by_corner] {expr {abs($value)}}]]
}

proc format_offsets {by_corner} {
  return [join [lmap {corner_name value} $by_corner {format "%s %+.1f" $corner_name $value}] ", "]
}

set partition_swaps 0
dict for {name by_corner} [partition_offsets] {
  set before $by_corner
  if {[tcl::mathfunc::max {*}[dict values $by_corner]] >= 0.0} {
    puts "partition $name registers at [format_offsets $by_corner] ps; not early, left as it is"
    continue
  }
  set net [[[[ord::get_db_block] findInst $name] findITerm core_clk] getNet]
  set swapped {}
  foreach buffer [lreverse [delay_chain [$net getName]]] {
    set master [[$buffer getMaster] getName]
    if {![string match *_75t_L $master]} continue
    replace_cell [get_cells [$buffer getName]] [regsub {_75t_L$} $master _75t_R]
    set measured [dict get [partition_offsets] $name]
    if {[worse_offset $measured] >= [worse_offset $by_corner]} {
      replace_cell [get_cells [$buffer getName]] $master
      break
    }
    set by_corner $measured
    lappend swapped [$buffer getName]
  }
  incr partition_swaps [llength $swapped]
  puts "partition $name registers at [format_offsets $before] ps; [llength $swapped] delay buffers to RVT\
    ([join $swapped {, }]), then [format_offsets $by_corner] ps"
}
puts "$partition_swaps partition tap buffers swapped to RVT"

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
