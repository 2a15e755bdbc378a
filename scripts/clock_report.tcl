source flow/common.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/4_1_cts.odb"}]
set report_dir [expr {[info exists ::env(CLOCK_DIR)] ? $::env(CLOCK_DIR) : "$build/reports"}]
set register_limit 30.0
# an SRAM, PHY or partition may be clocked up to 50 ps from the register mean, inside the 70 ps that the port
# budgets keep for skew between the partition trees and the top's
set pin_limit 50.0
set lines [list "clock report $level, corner $corner, $database"]
set checks {}
set failed 0

proc check {condition message} {
  global checks failed
  if {[uplevel 1 [list expr $condition]]} {
    lappend checks "PASS $message"
  } else {
    lappend checks "FAIL $message"
    set failed 1
  }
}

proc finish {} {
  global lines checks failed report_dir corner
  file mkdir $report_dir
  set report [open $report_dir/clock_$corner.txt w]
  puts $report [join [concat $lines [list ""] $checks] "\n"]
  puts $report [expr {$failed ? "CLOCK FAIL" : "CLOCK PASS"}]
  close $report
  exit $failed
}

if {![file exists $database]} {
  check 0 "$database does not exist"
  finish
}

read_db $database
set ::clock_tree_built 1
load_design

# extracted parasitics once the nets are routed, else the placement estimate
set block [ord::get_db_block]
set parasitics "placement parasitics"
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set parasitics "extracted parasitics"
    break
  }
}
if {$parasitics eq "extracted parasitics"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # the timer sees the extraction only once it is read back as SPEF. Without it the routed nets had no wire at
  # all, and the routed top of run P19 read a core_clk register mean of 498.8 ps at SS against 653.8 ps.
  set spef [file join $report_dir clock_$corner.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# arrivals are those of the port budgets (source /opt/signoff/sdc.tcl, read with the SDC): the active edge at
# each pin, midway between its early and late arrival with the SDC's derates
lappend lines "arrival in ps of the active edge, midway between early and late, propagated clocks, $parasitics"
set registers [::clock_arrival::latencies [::clock_arrival::macros]]

# registers of each clock
set means {}
set sinks {}
lappend lines "" [format "%-10s %6s %8s %8s %8s %8s" clock registers min mean max skew]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![dict exists $registers $clock_name]} {
    check 0 "$clock_name reaches no register"
    continue
  }
  set values {}
  dict for {pin corners} [dict get $registers $clock_name] {
    dict set sinks [get_full_name $pin] $clock_name
    lappend values [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock_name $mean
  lappend lines [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock_name [llength $values] $low $mean $high [expr {$high - $low}]]
  check {$high - $mean <= $register_limit && $mean - $low <= $register_limit} \
    [format "%s registers %+.1f to %+.1f ps about their mean, limit %.0f ps" \
      $clock_name [expr {$low - $mean}] [expr {$high - $mean}] $register_limit]
}

set unclocked 0
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $master] || $master in {front_end bank_slice} || [string match serdes_* $master]} continue
  if {![dict exists $sinks [get_full_name $pin]]} {
    incr unclocked
  }
}
check {$unclocked == 0} "$unclocked register clock pins without a clock arrival"

# a partition's registers are clocked at its pin plus the insertion that its view states
proc view_insertion {file port} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices "pin\\(\"?[string map {[ \\[ ] \\]} $port]\"?\\)" $text found]} {
    return {}
  }
  set text [string range $text [lindex $found 1] end]
  if {[regexp -indices {\mpin\(} $text next]} {
    set text [string range $text 0 [lindex $next 0]]
  }
  set insertion {}
  foreach arc [lrange [split [string map {timing() \x01} $text] \x01] 1 end] {
    if {[regexp {timing_sense\s*:\s*positive_unate} $arc] &&
        [regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $arc -> role] &&
        [regexp {cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $arc -> value]} {
      dict set insertion $role $value
    }
  }
  return $insertion
}

# SRAM, PHY and partition clock pins
set partition_lines {}
set views {}
lappend lines "" [format "%-44s %-10s %-9s %8s %8s" pin clock kind arrival "to mean"]
foreach {kind pattern} {SRAM fake* partition front_end partition bank_slice PHY serdes_*} {
  foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" *] {
    set master [get_property $cell ref_name]
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_clock]} continue
      set name [get_full_name $pin]
      dict set sinks $name $kind
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict size $arrivals] != 1} {
        check 0 "$name is reached by [dict size $arrivals] clocks"
        continue
      }
      set clock_name [lindex [dict keys $arrivals] 0]
      if {![dict exists $means $clock_name]} {
        check 0 "$name has no registers of $clock_name to compare with"
        continue
      }
      set value [sta::time_sta_ui [lindex [dict values [dict get $arrivals $clock_name]] 0]]
      set mean [dict get $means $clock_name]
      lappend lines [format "%-44s %-10s %-9s %8.1f %+8.1f" $name $clock_name $kind $value [expr {$value - $mean}]]
      if {$kind ne "partition"} {
        check {abs($value - $mean) <= $pin_limit} \
          [format "%s %s %+.1f ps from the %s register mean, limit %.0f ps" \
            $kind $name [expr {$value - $mean}] $clock_name $pin_limit]
        continue
      }

      # the view's clock tree paths bound the partition's registers, and the flow's insertion file gives their mean
      set view $::env(BUILD_DIR)/$master/views/${master}_[string tolower $corner].lib
      set port [get_property $pin lib_pin_name]
      set insertion [view_insertion $view $port]
      if {![dict exists $insertion min] || ![dict exists $insertion max]} {
        check 0 "$view gives no clock tree path for $port"
        continue
      }
      set view_min [dict get $insertion min]
      set view_max [dict get $insertion max]
      set inside [expr {($view_min + $view_max) / 2.0}]
      set mean_file [file rootname $view]_insertion.txt
      if {[file exists $mean_file]} {
        set channel [open $mean_file]
        set inside [string trim [read $channel]]
        close $channel
      }
      set estimate [expr {$value + $inside}]
      lappend partition_lines [format "%-24s %8.1f %8.1f %8.1f %8.1f %8.1f %+8.1f" [get_full_name $cell] \
        $value $view_min $view_max $inside $estimate [expr {$estimate - $mean}]]
      # a view written with an ideal clock states 0 ps for the registers on the clock net, so it holds no tree
      if {![dict exists $views $view]} {
        dict set views $view 1
        check {$view_min > 0.0} [format "%s states a minimum insertion of %.1f ps at %s" $view $view_min $port]
      }
      check {abs($estimate - $mean) <= $pin_limit} \
        [format "partition %s registers %+.1f ps from the %s register mean by its view, limit %.0f ps" \
          [get_full_name $cell] [expr {$estimate - $mean}] $clock_name $pin_limit]
    }
  }
}

if {[llength $partition_lines]} {
  lappend lines "" "partition registers at the pin arrival plus the insertion (the view's bounds, and the mean that the flow wrote beside the view)"
  lappend lines [format "%-24s %8s %8s %8s %8s %8s %8s" partition pin "view min" "view max" insertion registers "to mean"]
  lappend lines {*}$partition_lines
}

# a built tree leaves only its root buffer on the clock port's net
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set left 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[dict exists $sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
        incr left
      }
    }
    check {$left == 0} "[get_name $clock] tree built, $left register or macro clock pins on the port net [get_name $source]"
  }
}

finish
