# late and early register leaves on the routed clock tree of the top, sourced by flow/eco_top.tcl
# The tree builder hangs the far leaves of a wide subtree on one long net. On the routed top each u_rx_fifo entry
# sits behind its own clock gate in the middle of the RX column, with its 256 registers spread over the column's
# 200 um, and the leaves at the column's south end come last: on the routed top of run P22 (5_2_route with its
# extraction) rx_clk registers were -26.6 to +32.3 ps about their mean at SS, against the clock report's 30 ps.
#
# Here a leaf whose registers are on average more than late_limit after their clock's register mean, measured on
# the extracted wires at SS, gets its buffers swapped to the SLVT cell of the same size, the leaf buffer first and
# then one buffer further up in each pass, up to the clock gate or the trunk. A leaf that is on average more than
# early_limit before the mean gets its leaf buffer swapped to the RVT cell. The swap keeps footprint, pins and
# wires, so the extracted parasitics stay valid and each pass measures the result exactly. On the routed top of
# P22 the SLVT swap took 10 ps at a leaf buffer, 7 ps one level up and 5 ps two levels up, at SS.
#
# A buffer is swapped only where no register below it would then come more than early_limit before the mean (or
# late_limit after it, for the RVT swap), with the step's expected change as the margin, and only where every sink
# below it is a register, so that no partition, SRAM or PHY clock pin moves.
#
# Run P22 moved late leaves to a new buffer fed one level up, with a delay buffer for a leaf expected to come too
# early. The new buffer's input pin sat on a net that kept its extracted wire, where the pin had none, so the
# estimate missed 100 um of wire: the moved leaves gained -9 to +27 ps on the routed result (48 ps estimated), the
# delay buffers then made them +22 to +60 ps late, and the second round's hold repair on the same estimate left
# -22.0 ps at FF once routed.
proc clock_leaf_offsets {} {
  # {leaf net name} -> list of register offsets from their clock's register mean at SS, in ps
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set offsets [dict create]
  dict for {clock pins} $latencies {
    set times {}
    dict for {pin corners} $pins {
      lappend times [sta::time_sta_ui [dict get $corners SS]]
    }
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend offsets [[$iterm getNet] getName] [list $iterm [expr {[sta::time_sta_ui [dict get $corners SS]] - $mean}]]
    }
  }
  return $offsets
}

proc clock_buffer_regs {inst} {
  # the register clock pins below a buffer, or {} where a sink below it is not a register or buffer
  set net [[$inst findITerm Y] getNet]
  set regs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    set master [$sink getMaster]
    if {[$master isBlock]} {
      return {}
    }
    set output [$sink findITerm Y]
    if {$output ne "NULL" && ([$output getNet] eq "NULL" || [[$output getNet] getITerms] eq [list $output])} {
      # a dummy load of the tree builder (clkload*, an inverter with its output open)
      continue
    }
    if {[string match BUF* [$master getName]]} {
      set below [clock_buffer_regs $sink]
      if {![llength $below]} {
        return {}
      }
      lappend regs {*}$below
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      if {[string match ICG* [$master getName]]} {
        return {}
      }
      lappend regs $iterm
    } else {
      return {}
    }
  }
  return $regs
}

proc swap_clock_vt {late_limit early_limit passes} {
  global block
  set expected 10.0
  set swapped [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set leaves [clock_leaf_offsets]
    set offset_of [dict create]
    dict for {net_name members} $leaves {
      foreach member $members {
        dict set offset_of [lindex $member 0] [lindex $member 1]
      }
    }
    set changes 0
    set late_max -1e9
    set early_min 1e9
    dict for {net_name members} $leaves {
      set values [lmap member $members {lindex $member 1}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set late_max [expr {max($late_max, $mean)}]
      set early_min [expr {min($early_min, $mean)}]
      if {$mean > $late_limit} {
        set to _75t_SL
      } elseif {$mean < -$early_limit} {
        set to _75t_R
      } else {
        continue
      }
      set driver [[$block findNet $net_name] getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      # the lowest buffer on the leaf's path that can still take the swap
      while {$inst ne "NULL"} {
        set master [[$inst getMaster] getName]
        if {![string match BUF*_ASAP7_75t_* $master]} break
        set regs [clock_buffer_regs $inst]
        if {![llength $regs]} break
        if {![string match *$to $master] && ![dict exists $swapped [$inst getName]]} {
          set below [lmap iterm $regs {expr {[dict exists $offset_of $iterm] ? [dict get $offset_of $iterm] : 0.0}}]
          if {$to eq "_75t_SL"} {
            set fits [expr {[tcl::mathfunc::min {*}$below] - $expected > -$early_limit}]
          } else {
            set fits [expr {[tcl::mathfunc::max {*}$below] + $expected < $late_limit}]
          }
          if {!$fits} break
          set new [regsub {_75t_[A-Z]+$} $master $to]
          replace_cell [get_cells [$inst getName]] $new
          dict set swapped [$inst getName] $master
          puts [format "pass %d: %s %s to %s (leaf %s, registers %+.1f ps about their clock's mean at SS)" \
            $pass [$inst getName] $master $new $net_name $mean]
          incr changes
          break
        }
        # already swapped: one level up, for a late leaf only
        if {$to ne "_75t_SL"} break
        set above [[[$inst findITerm A] getNet] getFirstOutput]
        set inst [expr {$above eq "NULL" ? "NULL" : [$above getInst]}]
      }
    }
    puts [format "pass %d: leaves %+.1f to %+.1f ps about their clock's mean at SS, %d buffers swapped" \
      $pass $early_min $late_max $changes]
    if {$changes == 0} break
  }
  set leaves [clock_leaf_offsets]
  dict for {net_name members} $leaves {
    foreach member $members {
      lappend all [lindex $member 1]
    }
  }
  puts [format "after the swaps: registers %+.1f to %+.1f ps about their clock's mean at SS, %d buffers swapped" \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [dict size $swapped]]
  return $swapped
}
