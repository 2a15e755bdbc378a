source flow/common.tcl

set stage $::env(VIEW_STAGE)
read_db $build/$stage.odb
set ::SIGNOFF_MODE views
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  load_design
  read_spef $build/6_final.spef
} else {
  load_design
  estimate_parasitics -placement
}

# each corner is written in a session of its own, so that its arcs are that corner's alone
set views $build/views
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
set name ${design}_[string tolower $corner]

# the registers' mean clock arrival behind the clock pin, by which the top places the pin's own arrival
set file [open $views/${name}_insertion.txt w]
puts $file [format %.1f [mean_clock_arrival core_clk]]
close $file

# clock pin
# the top ends its tree at each partition clock pin in a BUFx12 tap buffer, which drives the partition's clock
# wire. The view is written with that buffer on the pin, and every clocked arc and check is moved back by the
# buffer's delay into the pin's capacitance as one lumped load (see clock moves), which the top adds itself.
set_driving_cell -lib_cell BUFx12_ASAP7_75t_L -pin Y [get_ports core_clk]

# checks at the input pins
# write_timing_model sets the SDC's derates aside and takes a single input slew, while the top derates only its
# own side of each check and drives the pins with edges of up to 320 ps. Each check is therefore written as a
# table over the pin's transition, the model's value moved by the slack that the pin loses under the derates
# at each slew. The inputs are launched at the clock pin itself, so that the slacks differ by the paths inside
# alone.
set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock core_clk $data_inputs
proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    foreach side {max min} check {setup hold} {
      foreach edge {rise fall} {
        dict set slacks [get_full_name $port] ${check}_$edge [get_property [sta::get_port_pin $port] slack_${side}_$edge]
      }
    }
  }
  return $slacks
}
set check_slews {10 40 160 320}
foreach slew $check_slews {
  set_input_transition $slew $data_inputs
  set derated($slew) [input_slacks]
}
unset_timing_derate
set underated [input_slacks]

set shifts {}
foreach object $data_inputs {
  set port [get_full_name $object]
  foreach check {setup hold} {
    foreach edge {rise fall} {
      set without [dict get $underated $port ${check}_$edge]
      set moves {}
      foreach slew $check_slews {
        set with [dict get $derated($slew) $port ${check}_$edge]
        if {[string is double -strict $with] && abs($with) < 1e6 && abs($without) < 1e6} {
          lappend moves [expr {$without - $with}]
        }
      }
      if {[llength $moves] == [llength $check_slews]} {
        dict set shifts $port ${check}_$edge $moves
      }
    }
  }
}

write_timing_model -library_name $name $views/$name.lib

set file [open $views/$name.lib]
set lines [split [read $file] \n]
close $file

# output arcs
# write_timing_model moves the table of each output's internal driver to the pin's arrival, so the top times its
# load as if it hung on that driver. Where the driver sits behind a long wire (up to 870 ohm in bank_slice), flat
# timing sees the load through the wire, later and with a slower edge. Each arc and transition is therefore taken
# at the pin itself, with the load of each table entry, less the pin's own capacitance, set on the pin. The
# parasitics are read again for each load, because the timer reduces a net with the loads of its first timing.
# The FF view, which serves hold, takes the early arrival and edge.
set pin ""
set type ""
set loads {}
foreach line $lines {
  if {[regexp {^\s*(pin|bus)\("?([^")]+)"?\)} $line -> group pin]} {
    set type ""
  } elseif {[regexp {^\s*capacitance : ([0-9.]+)} $line -> capacitance]} {
    set pin_capacitance($pin) $capacitance
  } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
  } elseif {$type eq "rising_edge" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
    dict set loads $pin [lmap load [split $index ,] {expr {max(0.0, [string trim $load] - $pin_capacitance($pin))}}]
  }
}
set side [expr {$corner eq "FF" ? "min" : "max"}]
for {set entry 0} {$entry < [llength [lindex [dict values $loads] 0]]} {incr entry} {
  foreach port [all_outputs] {
    if {[dict exists $loads [get_full_name $port]]} {
      set_load [lindex [dict get $loads [get_full_name $port]] $entry] $port
    }
  }
  if {$stage eq "6_final"} {
    read_spef $build/6_final.spef
  } else {
    estimate_parasitics -placement
  }
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      lappend measured([get_full_name $port],cell_$edge) [get_property $pin arrival_${side}_$edge]
      lappend measured([get_full_name $port],${edge}_transition) [get_property $pin slew_${side}_$edge]
    }
  }
}

# clock moves
# the top times the tap buffer into the clock pin's capacitance as one lumped load, where flat the buffer sees
# the far part of the wire through its resistance (1.9 kohm in front_end) and is faster. A net load takes
# precedence over the net's parasitics, which gives the lumped load. Before the clock tree the clock is ideal
# and nothing is moved.
set clock_move 0.0
if {[info exists ::clock_tree_built]} {
  set clock_net [get_nets core_clk]
  set_load [sta::format_capacitance [$clock_net wire_capacitance [sta::cmd_scene] max] 4] $clock_net
  set clock_loads [$clock_net pin_iterator]
  while {[$clock_loads has_next]} {
    set load [$clock_loads next]
    if {$load ne [sta::get_port_pin [get_ports core_clk]]} {
      set clock_move [expr {min($clock_move, -[get_property $load arrival_max_rise])}]
    }
  }
  $clock_loads finish
}
puts [format "clock move %.2f ps" $clock_move]

# moves into the written view
set file [open $views/$name.lib w]
set pin ""
set type ""
set table ""
foreach line $lines {
  if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
    puts $file "${indent}lu_table_template(input_slew) \{"
    puts $file "$indent  variable_1 : constrained_pin_transition;"
    puts $file "$indent  index_1(\"[join $check_slews {, }]\");"
    puts $file "$indent\}"
  }
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
    set table [string range $type 0 [string first _ $type]-1]_$edge
    if {[dict exists $shifts $pin $table]} {
      set line [string map {(scalar) (input_slew)} $line]
      puts $file $line
      set line "$indent  index_1(\"[join $check_slews {, }]\");"
    }
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)(".*)$} $line -> head numbers tail]} {
    set numbers [lmap number [split $numbers ,] {string trim $number}]
    set moves {}
    if {$type eq "rising_edge" && [info exists measured($pin,$table)]} {
      set numbers $measured($pin,$table)
      set moves [expr {[string match cell_* $table] ? $clock_move : 0.0}]
    } elseif {$type in {setup_rising hold_rising}} {
      set clock [expr {$type eq "setup_rising" ? -$clock_move : $clock_move}]
      set moves $clock
      if {[dict exists $shifts $pin $table]} {
        set moves [lmap move [dict get $shifts $pin $table] {expr {$move + $clock}}]
        set numbers [lrepeat [llength $moves] $numbers]
      }
    } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
      set moves $clock_move
    }
    if {[llength $moves]} {
      if {[llength $moves] == 1} {
        set moves [lrepeat [llength $numbers] $moves]
      }
      set line $head[join [lmap number $numbers move $moves {format %.5f [expr {$number + $move}]}] {, }]$tail
    }
  }
  puts $file $line
}
close $file
