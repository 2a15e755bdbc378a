set corners {SS FF}
source flow/common.tcl

read_db $build/3_3_place.odb
load_design
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# the tree builder puts macros on a tree of their own, which clocked SRAMs well ahead of the flops beside them.
# their clock pins stay off the tree and join the register tree once it is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend sram_clocks $iterm $net
      $iterm disconnect
    }
  }
}

repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# leaf nets of the ungated register tree below a net
proc register_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      # the tree builder's dummy loads are buffers with no output net
      set output [[[$iterm getInst] getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[register_leaves $output]
      }
    } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

# each SRAM behind a buffer of its own at its clock pin, in parallel with the leaf buffer nearest that pin, so that
# it is clocked about when the registers beside it are
foreach {iterm root} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [register_leaves $root] {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set branch [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  $iterm connect $branch
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set label [string map {/ _} $pin]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
    -load_pins [get_pins $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_sram_$label \
    -net_name clknet_sram_$label
}

detailed_placement
estimate_parasitics -placement

# port delays move to the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc

# setup at SS, hold at FF
# most hold endpoints are scan inputs within 10 ps of their limit, each of which costs a buffer, so the margin is
# kept small
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 40

# the hold buffers on the port inputs, once legalized, take setup slack at SS that a second pass wins back
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_stage 4_1_cts

estimate_parasitics -placement
report_stage cts
