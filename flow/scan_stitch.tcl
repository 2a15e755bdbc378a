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
# neighbours in a chain share a clock gate, because the skew between two gated trees at FF exceeds the shift
# path's hold margin and cost a hold buffer on most scan inputs. each gate's flops form a run in bands of
# 10 um, and the runs are taken nearest first from the scan input, each from its end nearer the last flop.
proc band_order {insts} {
  set bands {}
  foreach inst $insts {
    lassign [location $inst] x y
    dict lappend bands [expr {int($y / 10.0)}] [list $x $inst]
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $bands]] {
    set sorted [lsort -real -index 0 [dict get $bands $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    foreach pair $sorted {
      lappend order [lindex $pair 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

proc distance {point inst} {
  lassign [location $inst] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

proc chain_order {insts start} {
  set members {}
  foreach inst $insts {
    dict lappend members [[$inst findITerm CLK] getNet] $inst
  }
  set runs {}
  dict for {net group} $members {
    dict set runs $net [band_order $group]
  }
  set point $start
  set order {}
  while {[dict size $runs]} {
    set best ""
    dict for {net run} $runs {
      foreach candidate [list $run [lreverse $run]] {
        set gap [distance $point [lindex $candidate 0]]
        if {$best eq "" || $gap < $best_gap} {
          set best $net
          set best_gap $gap
          set best_run $candidate
        }
      }
    }
    lappend order {*}$best_run
    set point [location [lindex $best_run end]]
    dict unset runs $best
  }
  return $order
}

proc port_location {port} {
  global db_units
  set bterm [[ord::get_db_block] findBTerm $port]
  lassign [$bterm getFirstPinLocation] found x y
  return [list [expr {$x / double($db_units)}] [expr {$y / double($db_units)}]]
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
  set order [chain_order [dict get $domains $domain] [port_location $scan_in]]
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

# port buffers
# each scan output leaves through a buffer of its own, as every other port does. A chain's last flop, or at the
# top a partition's scan output, would otherwise drive the port directly.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} continue
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${name}_buffer]
  if {[$net getName] eq [$bterm getName]} {
    # a net named after its port is that port in the written netlist, so the chain moves to a net of its own and
    # the port keeps its net. Moving the port instead left the buffer driving its own input at the top.
    set chain_net [odb::dbNet_create $block ${name}_chain]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $chain_net
    }
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $net
  } else {
    set output [odb::dbNet_create $block ${name}_buffered]
    $bterm disconnect
    $bterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
  }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect

write_stage 3_2_scan_stitch
