set corners {SS FF}
source flow/common.tcl

# the top ends in three ECO rounds (flow/eco_top.tcl), a threshold-voltage swap (flow/eco_vt.tcl), repeaters on
# far clock hops (flow/eco_tap.tcl) and the trim of late taps (flow/eco_trim.tcl)
read_db $build/[expr {$level eq "lab_top" ? "5_7_trim" : "5_3_eco"}].odb
set ::clock_tree_built 1
load_design

# fill
# plain fillers only, because decap cells placed after routing can break M1 spacing to the wires beside them.
# each gap takes fillers of its neighbours' threshold flavour, which the placer matches by implant layer.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_stage 6_final
write_def $build/6_final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# stream setup
# KLayout resolves the LEF paths of a .lyt from the DEF's folder, so the file is written beside the DEF.
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt \
  --lef-files {*}$lef_files \
  --reference-dir $build

# extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner_name $corners {
  read_spef -corner $corner_name $build/6_final.spef
}
report_stage final
