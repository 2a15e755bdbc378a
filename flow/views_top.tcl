source flow/common.tcl

# the top's views serve the hand-off alone, so they come from the final database and its parasitics
if {$::env(VIEW_STAGE) ne "6_final"} {
  error "the top's views are written from 6_final, not from $::env(VIEW_STAGE)"
}
read_db $build/6_final.odb
set ::SIGNOFF_MODE views
set ::clock_tree_built 1
load_design
# the SDC's load on every output, set again here since the output arcs are matched to the timer at it
set output_load 10
set_load $output_load [all_outputs]
read_spef $build/6_final.spef
# the four clocks have no common period, which the timer reports at every search
suppress_message STA 1010

# each corner is written in a session of its own, so that its arcs are that corner's alone
set views $build/views
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
set name ${design}_[string tolower $corner]

# clock ports
# sign-off drives each clock port with BUFx4_ASAP7_75t_R, which the views mode leaves out because
# write_timing_model would add its delay to every arc. The edge that it gives at each port of the final top of
# run P19 is set instead. mgmt_clk's port net, about 22 fF, makes that edge slow.
set corner_index [lsearch {SS TT FF} $corner]
foreach {clock slews} {core_clk {16 11 8} rx_clk {16 11 8} tx_clk {16 11 8} mgmt_clk {100 64 42}} {
  set_input_transition [lindex $slews $corner_index] [get_ports $clock]
}

write_timing_model -library_name $name $views/$name.lib
set file [open $views/$name.lib]
set lines [split [read $file] \n]
close $file

# core_clk's register mean behind its port, at the edge above, as in the partitions' views
set file [open $views/${name}_insertion.txt w]
puts $file [format %.1f [mean_clock_arrival core_clk]]
close $file

# clocks of each input's checks, each output's capacitance and cell tables, and each clock's tree paths, as the
# command wrote them
set check_clocks {}
set output_tables {}
set clock_trees {}
set pin ""
set type ""
set table ""
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance] && $pin ne ""} {
    dict set output_tables $pin capacitance $capacitance
  } elseif {[regexp {related_pin : "?([^";]+)"?;} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
    if {[regexp {^(setup|hold)_} $type] && $related ne ""} {
      if {![dict exists $check_clocks $pin] || $related ni [dict get $check_clocks $pin]} {
        dict lappend check_clocks $pin $related
      }
    }
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
  } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> numbers] && $table in {cell_rise cell_fall}} {
    if {$type eq "rising_edge"} {
      set loads [lmap x [split $index ,] {string trim $x}]
      dict set output_tables $pin $table [list $loads [lmap x [split $numbers ,] {string trim $x}]]
    } elseif {[regexp {^(min|max)_clock_tree_path$} $type]} {
      dict set clock_trees $pin $type $table [string trim $numbers]
    }
  }
}

# checks at the input pins
# write_timing_model sets the SDC's derates aside, while chip integration derates only its own side of each check.
# Each check is therefore moved by the slack that its input loses under the derates, toward the clock of that
# check. The inputs keep the views mode's driving cell, so each check stays a single value. Every input with a
# port budget is launched at its own clock's port in place of the budget's reference register, so that the
# slacks differ by the paths inside alone, and at each other clock of its checks as well (scan_en and test_mode).
# The resets have no budget and keep the command's figures.
set launches {}
dict for {port clocks} $check_clocks {
  set object [get_ports $port]
  set path [lindex [find_timing_paths -from $object -path_delay max] 0]
  if {$path eq "" || [set budget [get_property $path startpoint_clock]] eq "NULL"} {
    continue
  }
  set budget [get_name $budget]
  if {$budget ni $clocks} {
    error "$port has its budget on $budget but its checks on $clocks"
  }
  # the same clock replaces the budget's delay and its reference pin
  set_input_delay 0 -clock $budget $object
  foreach clock $clocks {
    if {$clock ne $budget} {
      set_input_delay 0 -clock $clock -add_delay $object
    }
  }
  dict set launches $port $clocks
}

proc check_slacks {launches} {
  set slacks {}
  dict for {port clocks} $launches {
    foreach clock $clocks {
      foreach side {max min} check {setup hold} {
        foreach edge {rise fall} {
          set paths [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
          set path [lindex $paths 0]
          if {$path ne ""} {
            dict set slacks $port $clock ${check}_$edge [get_property $path slack]
          }
        }
      }
    }
  }
  return $slacks
}
set derated [check_slacks $launches]
unset_timing_derate
set underated [check_slacks $launches]

set shifts {}
dict for {port clocks} $derated {
  dict for {clock checks} $clocks {
    dict for {table with} $checks {
      if {![dict exists $underated $port $clock $table]} {
        continue
      }
      set without [dict get $underated $port $clock $table]
      if {[string is double -strict $with] && abs($with) < 1e6 && abs($without) < 1e6} {
        dict set shifts $port $clock $table [expr {$without - $with}]
      }
    }
  }
}

# output arcs
# write_timing_model tables each output arc over the pin's total load, its own capacitance included, from the
# arrival that the timer holds at that moment, and whether that arrival counted the SDC's load depended on the
# steps before it (mem_req_addr[0] at SS gave 860.1 or 880.5 ps at 2.88 fF on run P19). The arrivals read at the
# outputs after the input checks were low as well (reg_rdata[0] 319.5 in place of 348.0 ps) until the SPEF was
# read again. Each arc is therefore moved so that at its pin's capacitance plus the load above it gives the
# timer's underated arrival from its registers, read after the SPEF: the late arrival, and in the FF view, which
# serves hold, the early one. Chip integration derates the arcs itself. The paths from the inputs are cut first,
# since test_mode reaches some outputs through gates alone.
proc table_value {index values load} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && [lindex $index $i+1] < $load} {incr i} {}
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}
set_false_path -from [all_inputs -no_clocks]
read_spef $build/6_final.spef
set side [expr {$corner eq "FF" ? "min" : "max"}]
dict for {port tables} $output_tables {
  foreach edge {rise fall} {
    if {![dict exists $tables cell_$edge]} {
      continue
    }
    set arrival [get_property [sta::get_port_pin [get_ports $port]] arrival_${side}_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "$port has a $edge arc but no arrival from its registers"
    }
    lassign [dict get $tables cell_$edge] index values
    set load [expr {[dict get $tables capacitance] + $output_load}]
    dict set shifts $port * cell_$edge [expr {$arrival - [table_value $index $values $load]}]
  }
}

# clock tree paths
# write_timing_model takes each clock's tree path from its nearest and farthest sink, and at a partition it stops
# at the clock pin, before the partition's own tree. core_clk at SS read 355.9 ps as the longest path and 417.7 ps
# as the shortest, with the register mean at 651.3 ps (run P19). A timer with ideal clocks takes these paths off
# the arcs, so they are set to the earliest and latest underated arrival at the top's own registers instead. The
# macros are left out, as in the register mean, since a partition's clock pin is placed early by its own insertion.
dict for {clock trees} $clock_trees {
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni [concat $sram_masters $black_boxes]} {
      lappend pins $pin
    }
  }
  foreach edge {rise fall} {
    set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
    set early {}
    set late {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_min_$edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend early [expr {$arrival - $edge_time}]
      }
      set arrival [get_property $pin arrival_max_$edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend late [expr {$arrival - $edge_time}]
      }
    }
    if {![llength $early] || ![llength $late]} {
      error "$clock reaches no register"
    }
    set latencies [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    foreach type {min_clock_tree_path max_clock_tree_path} latency $latencies {
      dict set shifts $clock $type cell_$edge [expr {$latency - [dict get $trees $type cell_$edge]}]
    }
  }
}

# shifts into the written view
set file [open $views/$name.lib w]
set pin ""
set related ""
set type ""
set table ""
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {related_pin : "?([^";]+)"?;} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    set table [list $related [string range $type 0 [string first _ $type]-1]_$edge]
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    if {$type eq "rising_edge"} {
      set table [list * cell_$edge]
    } elseif {[string match *_clock_tree_path $type]} {
      set table [list $type cell_$edge]
    } else {
      set table ""
    }
  } elseif {[regexp {^(\s*values\(")([^"]*)(".*)$} $line -> head numbers tail] && $table ne ""} {
    if {[dict exists $shifts $pin {*}$table]} {
      set move [dict get $shifts $pin {*}$table]
      set moved {}
      foreach number [split $numbers ,] {
        lappend moved [format %.5f [expr {[string trim $number] + $move}]]
      }
      set line $head[join $moved {, }]$tail
    }
    set table ""
  }
  puts $file $line
}
close $file
