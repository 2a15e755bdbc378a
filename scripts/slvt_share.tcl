# usage: FRONT_END_DB=... BANK_SLICE_DB=... LAB_TOP_DB=... openroad -exit scripts/slvt_share.tcl
set limit 25.0
set failures 0

# standard cells of one database by flavour; fillers, well taps and macros are not counted
proc flavour_counts {path} {
  if {![file readable $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set counts [dict create L 0 R 0 SL 0]
  set instances [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      if {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        dict incr counts $vt
      }
    } else {
      dict incr instances [$master getName]
    }
  }
  return [list $counts $instances]
}

proc share {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    error "no standard cells counted"
  }
  return [expr {100.0 * [dict get $counts SL] / $total}]
}

proc report {name counts} {
  global limit failures
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set percent [share $counts]
  set verdict [expr {$percent > $limit ? "FAIL" : "ok"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-4s %-10s %7d cells, LVT %6d, RVT %6d, SLVT %6d (%.2f%%, limit %.0f%%)" $verdict $name $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $percent $limit]
}

set levels {front_end FRONT_END_DB bank_slice BANK_SLICE_DB lab_top LAB_TOP_DB}
foreach {level variable} $levels {
  lassign [flavour_counts $::env($variable)] counts($level) instances($level)
  report $level $counts($level)
}

# the whole block counts each partition once for every instance of it in the top
set block_counts $counts(lab_top)
foreach partition {front_end bank_slice} {
  set copies [expr {[dict exists $instances(lab_top) $partition] ? [dict get $instances(lab_top) $partition] : 0}]
  if {$copies == 0} {
    error "the top has no instance of $partition"
  }
  foreach vt {L R SL} {
    dict incr block_counts $vt [expr {$copies * [dict get $counts($partition) $vt]}]
  }
  puts "$partition: $copies in the top"
}
report block $block_counts

if {$failures > 0} {
  puts "SLVT FAIL: $failures above $limit%"
  exit 1
}
puts "SLVT PASS"
