source flow/common.tcl

read_db $build/3_1_global_place.odb
set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]

source flow/scan_trace.tcl

proc location {inst} {
  global db_units
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($db_units)}] [expr {$y / double($db_units)}]]
}

# domains
set domains {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}

# chain order
# each chain runs north up the west half of its flops and back south down the east half, in bands of 10 um
# that alternate direction, so that it starts and ends near the south edge where the scan ports are.
proc chain_order {insts} {
  set xs {}
  foreach inst $insts {
    lappend xs [lindex [location $inst] 0]
  }
  set middle [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
  set order {}
  foreach half {west east} {
    set bands {}
    foreach inst $insts {
      lassign [location $inst] x y
      if {($half eq "west") != ($x < $middle)} continue
      dict lappend bands [expr {int($y / 10.0)}] [list $x $inst]
    }
    set rows [lsort -integer [dict keys $bands]]
    if {$half eq "east"} {
      set rows [lreverse $rows]
    }
    set forward [expr {$half eq "west"}]
    foreach row $rows {
      set sorted [lsort -real -index 0 [dict get $bands $row]]
      if {!$forward} {
        set sorted [lreverse $sorted]
      }
      foreach pair $sorted {
        lappend order [lindex $pair 1]
      }
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# the port's old net is a tie or nothing; a tie left with no load goes too.
# a tied-off scan output reaches its port through a tie cell and often a buffer; both go with the old net
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] != 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  remove_dead_driver $old
  $bterm connect $net
}

proc input_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# stitching
set report [open $build/scan_chains.txt w]
set chain 0
foreach {domain ports} $scan_chain_ports {
  if {![dict exists $domains $domain]} {
    error "no scan flops in clock domain $domain"
  }
  lassign $ports scan_in scan_out
  set order [chain_order [dict get $domains $domain]]
  set previous [input_net $scan_in]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  drive_port $scan_out $previous
  puts $report "chain $chain domain $domain in $scan_in out $scan_out length [llength $order] inversions [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  dict unset domains $domain
  incr chain
}
close $report
if {[dict size $domains]} {
  error "scan flops in clock domains without a chain: [dict keys $domains]"
}

write_stage 3_2_scan_stitch
