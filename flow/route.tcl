set corners {SS FF}
source flow/common.tcl

read_db $build/4_1_cts.odb
set ::clock_tree_built 1
load_design
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# global route
# the top's mem_req ports leave through the 7 um strip north of front_end, where a quarter of the tracks held back
# left about 40 tiles one track short after 50 rounds. At 0.20 the fresh route after repair of run P18 still left two
# tiles there short (GRT-0116, 15 overflow); at 0.15 both routes on P18's tree database cleared, in 25 and 44 extra
# rounds (the router's own hint, GRT-0704, was 0.11).
set_global_routing_layer_adjustment M2-$top_layer [expr {$level eq "lab_top" ? 0.15 : 0.25}]
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose

# repair on global route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
repair_timing -setup -setup_margin 10
if {$level eq "lab_top"} {
  # the top routes globally afresh after repair. Its first global route needs about 33 extra rounds to clear the
  # north strip above front_end, and the incremental route after repair took 100 minutes in its maze rounds and
  # ended in GRT-0232 there (run P17, 916 hold buffers); with only 5 buffers and 100 resized cells it was still in
  # them after 25 minutes (run P18's first attempt). The fresh route takes 4 to 10 minutes.
  detailed_placement
  # pin access again for the moved and new cells. The access points of the first route stayed in the database, the
  # second route followed them, and the detailed router's own points then missed those guides at 16,190 nets, so
  # the ECO's resizer, which builds its trees from the guides, stopped at RSZ-0074 (run P19)
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion_repair.rpt -verbose
} else {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
}

if {[check_antennas -report_file $build/reports/antennas_global_route.txt] > 0} {
  repair_antennas -iterations 5
}
check_placement -verbose
global_connect

write_stage 5_1_global_route
estimate_parasitics -global_routing
report_stage global_route

# detailed route
# the router's result depends on its thread count, so the count is fixed here and not taken from make
set_thread_count 8
detailed_route -output_drc $build/reports/route_drc.rpt \
  -output_maze $build/route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

if {[check_antennas -report_file $build/reports/antennas_route.txt] > 0} {
  repair_antennas
  detailed_route -output_drc $build/reports/route_drc.rpt \
    -verbose 1
}

write_stage 5_2_route
