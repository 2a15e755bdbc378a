source flow/common.tcl

read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]

set skipped {}
set names [open $build/scan_skip.txt]
foreach line [split [read $names] "\n"] {
  if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
    lappend skipped $name
  }
}
close $names

set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins
# SDFH has only QN, as DFFHQN has, so D, CLK and QN keep their nets and the chain inverts at every stage.
# odb has no master swap between cells with different pins, so each flop is rebuilt under its own name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
      lappend kept "[$inst getName] [$master getName]"
    }
    continue
  }
  set name [$inst getName]
  if {$name in $skipped} {
    lappend kept "$name [$master getName] synchronizer"
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

set report [open $build/reports/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "not scanned [llength $kept]"
foreach line [lsort $kept] {
  puts $report "  $line"
}
close $report

write_stage 2_2_scan_swap
