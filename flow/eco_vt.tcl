set corners {SS FF}
source flow/common.tcl

# threshold-voltage swap on the routed top
# the ECO rounds repair on the router's estimate of the nets that they change, and in run P19 the routed result of
# the second round came 7 to 15 ps short of it at SS. This stage changes no placement and no wire. Cells on paths
# that still lack setup margin take the SLVT flavour of the same cell, whose layout differs in the threshold implant
# alone, so that the routed wires and their extraction stand.
set input [expr {[info exists ::env(VT_INPUT)] ? $::env(VT_INPUT) : "$build/5_4_eco3"}]
set output [expr {[info exists ::env(VT_OUTPUT)] ? $::env(VT_OUTPUT) : "$build/5_5_vt"}]
read_db $input.odb
set ::clock_tree_built 1
load_design
foreach corner_name $corners {
  read_spef -corner $corner_name $input.spef
}
report_stage vt_before

# times in ps, the SDC's unit
set setup_margin 10.0
set hold_floor 12.0
set rounds 30
set block [ord::get_db_block]

proc swap_target {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    return ""
  }
  set target ${stem}SL
  if {[llength [get_lib_cells -quiet */$target]] == 0} {
    return ""
  }
  return $target
}
# the worst hold slack over both corners on the cell's pins, since a faster cell shortens every path through it
proc hold_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    foreach edge {rise fall} {
      set slack [get_property $pin slack_min_$edge]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
proc worst_slack {side} {
  set worst 1e9
  foreach corner_name {SS FF} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner_name] $side]]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
# cells of an endpoint's critical path, walked back from its data pin through the input of least setup slack at
# each cell, with the delay of each cell from the arrivals at its pins. The path objects' own points crashed the
# timer (PathExpanded::expand) on this database.
proc late_arrival {pin} {
  set worst -1e9
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set worst [expr {max($worst, $arrival)}]
    }
  }
  return $worst
}
proc path_stages {endpoint} {
  set stages {}
  set pin $endpoint
  for {set depth 0} {$depth < 100} {incr depth} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} break
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fake|front_end|bank_slice|serdes)} [get_property $cell ref_name]]} break
    set critical ""
    set least 1e9
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set slack [get_property $input slack_max]
      if {[string is double -strict $slack] && $slack < $least} {
        set least $slack
        set critical $input
      }
    }
    if {$critical eq ""} break
    lappend stages [list [get_full_name $cell] [expr {[late_arrival $driver] - [late_arrival $critical]}]]
    if {[get_property $critical is_clock]} break
    set pin $critical
  }
  return $stages
}

set hold_before [worst_slack min]
set swapped {}
set refused [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  # the path objects are read at once, since later pin queries free them
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $setup_margin -group_path_count 5000 \
      -endpoint_path_count 1] {
    lappend endpoints [get_property $path endpoint]
  }
  if {[llength $endpoints] == 0} break
  set picks {}
  foreach endpoint $endpoints {
    set best ""
    set best_delay 0.0
    foreach stage [path_stages $endpoint] {
      lassign $stage inst_name delay
      if {[lsearch -exact $picks $inst_name] >= 0} {
        set best ""
        break
      }
      if {[dict exists $refused $inst_name]} continue
      set inst [$block findInst $inst_name]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch]} continue
      if {[swap_target [$master getName]] eq ""} continue
      if {$delay > $best_delay} {
        set best $inst_name
        set best_delay $delay
      }
    }
    if {$best eq ""} continue
    if {[hold_slack $best] < $hold_floor} {
      dict set refused $best hold
      continue
    }
    lappend picks $best
  }
  if {[llength $picks] == 0} break
  foreach inst_name $picks {
    set inst [$block findInst $inst_name]
    set from [[$inst getMaster] getName]
    set to [swap_target $from]
    replace_cell $inst_name $to
    lappend swapped [list $inst_name $from $to]
  }
  puts [format "round %d: %d paths under %.1f ps, %d cells swapped, setup %.1f ps, hold %.1f ps" $round \
    [llength $endpoints] $setup_margin [llength $picks] [worst_slack max] [worst_slack min]]
}
set hold_after [worst_slack min]
puts [format "%d cells swapped to SLVT, %d refused for hold; setup %.1f ps, hold %.1f ps (%.1f ps before)" \
  [llength $swapped] [dict size $refused] [worst_slack max] $hold_after $hold_before]
set file [open $output.swaps w]
foreach swap $swapped {
  puts $file [join $swap " "]
}
close $file
if {$hold_after < min($hold_before, 0.0)} {
  error "the swaps broke hold: $hold_after ps against $hold_before ps before"
}

# threshold-voltage share, against the leakage budget's 25% of cells
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] && ![[$inst getMaster] isFiller]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "cells by flavour: LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $counts L] [dict get $counts R] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
report_stage vt_swapped
write_db $output.odb
