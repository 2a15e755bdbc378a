# late register leaves on the routed clock tree of the top, sourced by flow/eco_top.tcl
# The tree builder hangs the far leaves of a wide subtree on one long net. On the routed top of run P20 each
# u_rx_fifo entry sits behind its own clock gate in the middle of the RX column, with its 256 registers spread
# over the column's 200 um; the southern leaves of entry 15 hung on a 142 um net with eleven leaf buffers, which
# reached the farthest with 107 ps of slew after 30 ps of wire, and their registers came +33 to +35 ps after the
# rx_clk register mean at SS against a limit of 30 ps (the clock report's figures). Here each leaf whose registers
# are on average more than late_limit after their clock's register mean, measured on the extracted wires at SS,
# moves to a new buffer at the centre of the late leaves of its net, fed from the net that feeds that net's
# buffer. Only a net driven by a buffer is split: its input carries the same clock, so no leaf changes its clock
# gate. A net whose loads would all move is left alone, since the split would then only move its buffer.
# On the routed top of P21 (5_2_route with its extraction, the new nets on the router's estimate) the 35 leaves
# that moved came 36 to 56 ps earlier, 48 ps on average: one buffer stage, and a long wire with one load where
# there were a dozen. A leaf whose registers would then come more than early_limit before the mean, by that
# average gain, gets a BUFx12 of its own beside it, ahead of its input, at the same time, since a second
# parasitic estimate of the top between the two steps stopped the flow's later estimate (EST-0104).
proc split_late_leaves {round late_limit gain early_limit} {
  global block
  set skip [::clock_arrival::macros]
  set latencies [::clock_arrival::latencies $skip]
  set leaf_offsets {}
  dict for {clock pins} $latencies {
    set times {}
    dict for {pin corners} $pins {
      lappend times [sta::time_sta_ui [dict get $corners SS]]
    }
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict for {pin corners} $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend leaf_offsets [$net getName] [expr {[sta::time_sta_ui [dict get $corners SS]] - $mean}]
    }
  }
  set parents {}
  dict for {net_name offsets} $leaf_offsets {
    set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {$mean <= $late_limit} continue
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set leaf_buffer [$driver getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver eq "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
      puts [format "%s: registers %+.1f ps about their clock's mean at SS, its net %s has no buffer to skip" \
        $net_name $mean [$parent getName]]
      continue
    }
    dict lappend parents [$parent getName] [list $leaf_buffer $mean]
  }
  set count 0
  set moved {}
  dict for {parent_name members} $parents {
    set parent [$block findNet $parent_name]
    set loads 0
    foreach iterm [$parent getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {[llength $members] >= $loads} {
      puts "$parent_name: all $loads loads late, not split"
      continue
    }
    set feed [[[[$parent getFirstOutput] getInst] findITerm A] getNet]
    set x 0
    set y 0
    foreach member $members {
      lassign [[lindex $member 0] getLocation] member_x member_y
      incr x $member_x
      incr y $member_y
    }
    set name ${round}_late_$count
    set location [list [ord::dbu_to_microns [expr {$x / [llength $members]}]] \
      [ord::dbu_to_microns [expr {$y / [llength $members]}]]]
    # the resizer's own insertion, with the new buffer then moved up to the feed net; buffers and nets made by
    # database edits stopped the electrical repair after them with EST-0104 (inconsistent parasitics state)
    set inputs [lmap member $members {get_pins [[lindex $member 0] getName]/A}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $inputs -location $location \
      -buffer_name clkbuf_$name -net_name clknet_$name
    set buffer [[[[[lindex $members 0 0] findITerm A] getNet] getFirstOutput] getInst]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    set means {}
    foreach member $members {
      lassign $member leaf_buffer mean
      if {$mean - $gain < -$early_limit} {
        # the leaf would come too early: a delay buffer of its own beside it
        lassign [$leaf_buffer getLocation] leaf_x leaf_y
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$leaf_buffer getName]/A] \
          -location [list [ord::dbu_to_microns $leaf_x] [ord::dbu_to_microns $leaf_y]] \
          -buffer_name clkbuf_${name}_pad -net_name clknet_${name}_pad
        lappend means [format "%+.1f (one delay buffer)" $mean]
      } else {
        lappend means [format %+.1f $mean]
      }
      lappend moved [$leaf_buffer getName]
    }
    puts "$parent_name: [llength $members] of $loads leaves (registers [join $means {, }] ps about their\
      clock's mean at SS) to [$buffer getName] on [$feed getName]"
    incr count
  }
  return $moved
}
