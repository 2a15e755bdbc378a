set level $::env(LEVEL)
set build $::env(BUILD_DIR)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/levels/$level.tcl
set_thread_count $::env(NUM_THREADS)
source $platform/liberty_suppressions.tcl

# kit views, one corner a session: the slow one, or the one that a view is written for
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}

# macros, partitions and PHYs
foreach master [concat $sram_masters $black_boxes] {
  if {$master in {front_end bank_slice}} {
    read_lef $::env(BUILD_DIR)/$master/views/$master.lef
    read_liberty $::env(BUILD_DIR)/$master/views/${master}_[string tolower $corner].lib
  } elseif {[string match serdes_* $master]} {
    read_lef views/$master.lef
    read_liberty views/${master}_[string tolower $corner].lib
  } else {
    read_lef $platform/lef/$master.lef
    read_liberty $platform/lib/NLDM/$master.lib
  }
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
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
