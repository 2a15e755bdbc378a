set level $::env(LEVEL)
set build $::env(BUILD_DIR)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/levels/$level.tcl
set_thread_count $::env(NUM_THREADS)
source $platform/liberty_suppressions.tcl

# kit views: the slow corner, or the one that a view is written for. The stages from the clock tree on set corners
# to SS FF first, so that hold repair at the fast corner sees setup at the slow one.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {![info exists corners]} {
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  # the kit's fast RVT library gives XOR, XNOR and half adder cells an arc without a condition besides the
  # conditional arcs of the slow one. The timer keeps the arcs that both have and warns of each extra one.
  suppress_message STA 1111
}
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file $lef_files {
  read_lef $file
}
proc read_corner_liberty {view_corner file} {
  global corners
  if {[llength $corners] > 1} {
    read_liberty -corner $view_corner $file
  } else {
    read_liberty $file
  }
}
foreach view_corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_corner_liberty $view_corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view_corner}_nldm_*.lib*]] 0]
    }
  }
}

# macros, partitions and PHYs
# each macro's LEF is read after the cell Liberty, because reading it earlier changed a cell's orientation in placement
foreach master [concat $sram_masters $black_boxes] {
  if {$master in {front_end bank_slice}} {
    set lef $::env(BUILD_DIR)/$master/views/$master.lef
    set liberty $::env(BUILD_DIR)/$master/views/${master}_%s.lib
  } elseif {[string match serdes_* $master]} {
    set lef views/$master.lef
    set liberty views/${master}_%s.lib
  } else {
    set lef $platform/lef/$master.lef
    set liberty $platform/lib/NLDM/$master.lib
  }
  lappend lef_files $lef
  read_lef $lef
  foreach view_corner $corners {
    read_corner_liberty $view_corner [format $liberty [string tolower $view_corner]]
  }
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
}

# slack at each corner, area, skew and insertion delay, from the clock tree on
proc report_stage {name} {
  global build corners
  set report [open $build/reports/$name.txt w]
  foreach corner_name $corners {
    set scene [sta::find_scene $corner_name]
    foreach {check side} {setup max hold min} {
      set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $report [format "%s %-5s wns %7.1f ps tns %9.1f ps" $corner_name $check $wns $tns]
    }
  }
  puts $report "cell area [sta::format_area [rsz::design_area] 1] um2, utilization [format %.1f [expr {100 * [rsz::utilization]}]]%"
  close $report
  report_clock_skew -setup >> $build/reports/$name.txt
  report_clock_skew -hold >> $build/reports/$name.txt
  report_clock_latency >> $build/reports/$name.txt
  report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $build/reports/${name}_paths.txt
  report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded >> $build/reports/${name}_paths.txt
}

proc load_design {} {
  global build sdc platform
  read_sdc $sdc
  source $platform/setRC.tcl
  # clock nets are routed on M5 and above, whose resistance is a third of the platform's clock estimate
  set_wire_rc -clock -layer M5
  # the platform leaves the power layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
