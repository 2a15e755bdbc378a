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
# the top ends its tree at each partition clock pin in a tap buffer, whose edge (about 20 ps at SS and 10 ps at
# FF) slows the first buffers inside. Without it every register would be clocked a few ps early in the view.
set_input_transition [dict get {SS 20 TT 15 FF 10} $corner] [get_ports core_clk]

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

# output arcs
# an output arc holds the underated late arrival, which the top derates itself. The FF view, which serves hold,
# moves it to the early arrival, which the lower bound of the cells' input capacitance makes about 3% faster.
if {$corner eq "FF"} {
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6} {
        dict set shifts [get_full_name $port] cell_$edge [expr {$early - $late}]
      }
    }
  }
}

write_timing_model -library_name $name $views/$name.lib

# shifts into the written view
set file [open $views/$name.lib]
set lines [split [read $file] \n]
close $file
set file [open $views/$name.lib w]
set pin ""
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
    if {$type ne "rising_edge"} {
      set table ""
    }
  } elseif {[regexp {^(\s*values\(")([^"]*)(".*)$} $line -> head numbers tail] && [dict exists $shifts $pin $table]} {
    set moves [dict get $shifts $pin $table]
    set numbers [split $numbers ,]
    if {[llength $numbers] == 1} {
      set numbers [lrepeat [llength $moves] $numbers]
    } else {
      set moves [lrepeat [llength $numbers] $moves]
    }
    set moved {}
    foreach number $numbers move $moves {
      lappend moved [format %.5f [expr {[string trim $number] + $move}]]
    }
    set line $head[join $moved {, }]$tail
  }
  puts $file $line
}
close $file
