if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# core_clk
if {$mode eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 1111 [get_ports core_clk]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan
# the flow leaves scan_en free so that shift paths get hold repair; sign-off fixes it in each mode.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# fakeram_256x64 has only a typical view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
# partition views are written without drivers or loads. A driver on the clock port would add its delay to every
# arc of the view, and write_timing_model counts an output load twice, once in the arrival and again in the arc's
# table. views.tcl sets the slew of every input itself.
if {$mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

# bank bus ports
# every port is registered inside, so the top's wiring and the far register take 861 ps of the 1111 ps period
# and 250 ps remain here. The minimum delays are zero, so each port path meets hold here without help from the top.
source /opt/signoff/sdc.tcl
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend data_inputs $port
  }
}
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 861 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 861 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan enable
# scan_en settles a whole shift cycle before a capture edge. In the flow, where it is not held by case analysis,
# its tree to every scan flop and clock gate is given the 10 ns shift cycle, nine core periods.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
if {$mode in {flow views}} {
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
}
