set db_file [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : "build/lab_top/2_3_pdn.odb"}]
set out_file [expr {[info exists ::env(POWER_TOML)] ? $::env(POWER_TOML) : "signoff/lab_top.power.toml"}]
read_db $db_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}
set feeds {}

proc microns {value} {
  global units
  return [expr {$value / double($units)}]
}

set pad_width 16.0
set phy_positions 3

# M9 straps of each net
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps $box
    }
  }
  dict set m9 $net $straps
}

# bump rule of the integration notes
# each rail's columns start on the RX PHY's own straps (VDD the westmost, VSS the eastmost) and divide the distance
# between the two PHYs into equal steps of at most 40 um, so that the same columns fall on the TX PHY's straps.
# rows are 40 um apart from 28.5 um, which centres them on the die and puts one on the PHYs' centre line.
set phys {}
foreach inst [$block getInsts] {
  if {[string match serdes_*_phy [[$inst getMaster] getName]]} {
    dict set phys [[$inst getMaster] getName] $inst
  }
}
set rx_box [[dict get $phys serdes_rx_phy] getBBox]
set distance [microns [expr {[[[dict get $phys serdes_tx_phy] getBBox] xMin] - [$rx_box xMin]}]]
set bump_pitch_x [expr {$distance / ceil($distance / 40.0)}]
set bump_pitch_y 40.0
set bump_y 28.5
foreach net {VDD VSS} pick {min max} {
  set centres {}
  foreach box [dict get $m9 $net] {
    set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$centre > [microns [$rx_box xMin]] && $centre < [microns [$rx_box xMax]]} {
      lappend centres $centre
    }
  }
  if {![llength $centres]} {
    error "no $net strap on M9 over the RX PHY"
  }
  dict set bump_x $net [expr {[tcl::mathfunc::$pick {*}$centres] - [microns [$die xMin]]}]
}
puts [format "bump columns every %.3f um from VDD x = %.3f and VSS x = %.3f" $bump_pitch_x \
  [dict get $bump_x VDD] [dict get $bump_x VSS]]

# each bump onto the nearest strap of its net under it
# a pad connects only to a strap that lies wholly under it, so the strap's centre line may be at most half the pad
# less half the strap from the bump
foreach net {VDD VSS} {
  set points {}
  for {set x [expr {[microns [$die xMin]] + [dict get $bump_x $net]}]} {$x <= [microns [$die xMax]]} {set x [expr {$x + $bump_pitch_x}]} {
    for {set y [expr {[microns [$die yMin]] + $bump_y}]} {$y <= [microns [$die yMax]]} {set y [expr {$y + $bump_pitch_y}]} {
      set best {}
      foreach box [dict get $m9 $net] {
        if {$y < [microns [$box yMin]] || $y > [microns [$box yMax]]} continue
        set centre [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set reach [expr {($pad_width - [microns [$box getDX]]) / 2}]
        set offset [expr {$centre - $x}]
        if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
          set best [list $centre $offset $reach]
        }
      }
      set bump [format "%s bump at (%.2f, %.2f)" $net $x $y]
      if {$best eq ""} {
        lappend failures "$bump: no $net strap on M9 at this height"
        continue
      }
      lassign $best centre offset reach
      if {abs($offset) > $reach} {
        lappend failures [format "%s: nearest %s strap at x = %.3f is %.2f um away, beyond the pad's reach of %.2f um" \
          $bump $net $centre [expr {abs($offset)}] $reach]
        continue
      }
      puts [format "%s on the M9 strap at x = %.3f (%+.2f um)" $bump $centre $offset]
      lappend points [list $centre $y]

      # the pad's feed points
      # the pad lands on every strap of its net that lies wholly under it, along the pad's whole height, so each
      # such strap is fed at points 2 um apart over those 16 um rather than at the pad's centre alone
      foreach box [dict get $m9 $net] {
        set strap_x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        if {abs($strap_x - $x) > ($pad_width - [microns [$box getDX]]) / 2} continue
        for {set step 0} {$step <= 8} {incr step} {
          set feed_y [expr {$y - $pad_width / 2 + 2.0 * $step}]
          if {$feed_y < [microns [$box yMin]] || $feed_y > [microns [$box yMax]]} continue
          lappend feeds $net [list $strap_x $feed_y]
        }
      }
    }
  }
  dict set sources $net $points
}

# three positions of each rail on the straps over each PHY
foreach inst [$block getInsts] {
  if {![string match serdes_*_phy [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set count 0
    foreach point [dict get $sources $net] {
      lassign $point x y
      if {$x >= [microns [$box xMin]] && $x <= [microns [$box xMax]] && $y >= [microns [$box yMin]] && $y <= [microns [$box yMax]]} {
        incr count
      }
    }
    puts "[$inst getName]: $count $net bumps on its straps"
    if {$count != $phy_positions} {
      lappend failures "[$inst getName] has $count $net bumps on its straps, not $phy_positions"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "[llength $failures] failures, $out_file not written"
  exit 1
}

set file [open $out_file w]
puts $file "# generated by scripts/power_sources.tcl (make power-sources) from the top's M9 straps, do not edit"
puts $file "\[power\]"
foreach net {VDD VSS} {
  set entries [lsort -unique [lmap {feed_net point} $feeds {expr {$feed_net eq $net ? [format {["M9", %.3f, %.3f]} {*}$point] : [continue]}}]]
  puts $file "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
  dict set counts $net [llength $entries]
}
close $file
puts "[llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS bumps, [dict get $counts VDD] and\
  [dict get $counts VSS] feed points written to $out_file"
