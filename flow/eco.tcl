set corners {SS FF}
source flow/common.tcl

read_db $build/5_2_route.odb
set ::clock_tree_built 1
load_design
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# parasitics of the routed wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner_name $corners {
  read_spef -corner $corner_name $build/5_3_eco.spef
}
report_stage eco_before

global_route -start_incremental

# register clock skew on the routed tree
# The routed clock of front_end in run P19 moved 7.3 ps rms per register against its mean from the tree stage's
# estimate: the long nets of the scattered ext_queue entries came up to 14 ps later and the delay chains earlier,
# and its registers spread from -31.0 to +34.6 ps at SS against a limit of 30 ps. On the extracted wires, the
# highest delay buffer of the tree builder above a late group comes out where its earliest register stays within
# 25 ps of the mean, and the highest tree cell above an early group gets a delay buffer.
proc tree_sinks {inst} {
  set sinks {}
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks {*}[tree_sinks [$iterm getInst]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc tree_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc pin_time {iterm} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins [pin_name $iterm]] vertices] 0] rise]
  return [sta::time_sta_ui [dict get [lindex [dict values $times] 0] SS]]
}
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times [lmap corners [dict values $pins] {sta::time_sta_ui [dict get $corners SS]}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict for {pin corners} $pins {
    dict set arrivals [pin_name [sta::sta_to_db_pin $pin]] [expr {[sta::time_sta_ui [dict get $corners SS]] - $mean}]
  }
}
# trim or pad for a tree cell, with its registers' mean, earliest and latest; none where a macro is below it
proc skew_action {inst} {
  global arrivals
  set times {}
  foreach iterm [tree_sinks $inst] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return {}
    }
    if {[dict exists $arrivals [pin_name $iterm]]} {
      lappend times [dict get $arrivals [pin_name $iterm]]
    }
  }
  if {![llength $times]} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  if {[string match delaybuf_* [$inst getName]] && $mean > 15.0 && $earliest > 0.0} {
    set delay [expr {[pin_time [$inst findITerm Y]] - [pin_time [$inst findITerm A]]}]
    if {$earliest - $delay >= -25.0} {
      return [list trim $mean $earliest $latest $delay]
    }
  } elseif {$mean < -20.0 && $latest < -10.0} {
    return [list pad $mean $earliest $latest]
  }
  return {}
}
set actions {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
  set input [[tree_input $inst] getNet]
  if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
  set action [skew_action $inst]
  if {![llength $action]} continue
  # only the highest cell of a group, so nothing is trimmed or padded twice on one path
  set highest 1
  set driver [$input getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
    if {[lindex [skew_action [$driver getInst]] 0] eq [lindex $action 0]} {
      set highest 0
      break
    }
    set driver [[[tree_input [$driver getInst]] getNet] getFirstOutput]
  }
  if {$highest} {
    lappend actions [list $inst {*}$action]
  }
}
foreach action $actions {
  lassign $action inst kind mean earliest latest delay
  if {$kind eq "trim"} {
    puts [format "%s out, %.1f ps: registers %+.1f to %+.1f ps about their clock's mean at SS" [$inst getName] \
      $delay $earliest $latest]
    remove_buffers [$inst getName]
  } else {
    set pin [tree_input $inst]
    lassign [$pin getAvgXY] found x y
    puts [format "%s delayed: registers %+.1f to %+.1f ps about their clock's mean at SS" [pin_name $pin] $earliest $latest]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [pin_name $pin]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_eco_skew -net_name clknet_eco_skew
  }
}
set clock_changes [llength $actions]

# the routed slack can fall a few ps short on a few port paths, which this round repairs
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup < 0 || $hold < 0 || $clock_changes} {
  # buffer removal crashed this step twice on the routed front_end (segmentation fault in UnbufferMove::doMove)
  repair_timing -setup -setup_margin 10 -skip_buffer_removal
  repair_timing -hold -hold_margin 3

  detailed_placement
  check_placement -verbose

  global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
  global_connect

  # every signal wire is routed again along the guides. Rerouting only the nets of changed cells left the router
  # with over a million violations and a crash on front_end.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # the router's result depends on its thread count, so the count is fixed here as in routing
  set_thread_count 8
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
  write_stage 5_3_eco
} else {
  # extraction rewrites every routed wire in an order of its own and drops the router's end extensions, which left
  # bank_slice with thousands of spacing and via enclosure errors, so a block that needs no repair keeps its
  # routed database as it was
  file copy -force $build/5_2_route.odb $build/5_3_eco.odb
  # the copy keeps the routed database's date, which make would take as out of date
  file mtime $build/5_3_eco.odb [clock seconds]
}
