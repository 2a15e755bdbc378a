yosys -import

set level $::env(LEVEL)
set build $::env(BUILD_DIR)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set rtl_dir $::env(RTL_DIR)
source flow/levels/$level.tcl
set parameters [expr {[info exists parameters] ? $parameters : {}}]

# libraries
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}
# LVT comes first, so flops and tie cells are LVT
set seq_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach lib [concat $cell_libs [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach master $sram_masters {
  read_liberty -overwrite -lib $platform/lib/NLDM/$master.lib
}

# design
foreach file [lsort [glob $rtl_dir/*.v]] {
  read_verilog -defer $file
}
foreach {name value} $parameters {
  chparam -set $name $value $design
}
hierarchy -check -top $design
# a black box with inputs only, such as the TX PHY, would otherwise be swept away
foreach module $black_boxes {
  blackbox $module
  setattr -set keep 1 $design/t:$module
}
hierarchy -check -top $design
yosys proc

# unscanned flops
# the first stage of a synchronizer and the reset synchronizers stay out of the chains. They are marked here,
# before flattening, and listed by name for the scan swap.
select sync_cell/w:d %co1:+\$dff\[D\] sync_cell/t:\$dff %i
setattr -set scan_skip 1
select -clear
select reset_sync/t:\$adff reset_sync/t:\$dff %u
setattr -set scan_skip 1
select -clear

# generic synthesis, flat inside this level
synth -top $design -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge
yosys rename -wire

# flops
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# logic, mapped for delay over three Vt flavors at the core period
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr -D 1111

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports and netlist
tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args -liberty $seq_lib
check -assert -mapped
tee -q -o $build/scan_skip.txt select -list a:scan_skip
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Vt mix
set netlist [open $build/1_synth.v]
set text [read $netlist]
close $netlist
set counts {}
foreach flavor {L R SL} {
  dict set counts $flavor [regexp -all "_ASAP7_75t_$flavor " $text]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $build/reports/synth_vt.txt w]
dict for {flavor count} $counts {
  puts $report [format "%-4s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
