# Synthesis of one level at the ASAP7 slow corner (TOP OUT_DIR SDC FILE_LIST THREADS)
lassign $argv top out sdc file_list threads
set_thread_count $threads
file mkdir $out

# libraries
# Macro views come last, because the first library sets the time unit.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
# A level that holds hardened blocks names their timing views in SYNTH_BLOCK_LIBS.
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} { lappend libs {*}$::env(SYNTH_BLOCK_LIBS) }
read_liberty {*}$libs

# cell choice
# Flops stay RVT and must have a scan twin, so DFFHQx4, DFFLQx4 and the
# asynchronous flop are barred, and scan flops are swapped in after the
# floorplan. ICG* is barred so that synthesis adds no clock gates of its own,
# and it still keeps the gates that the RTL instantiates.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
  DHL* DLL* ICG*
}

# register rules
# Registers keep their names and polarity, so that sign-off's RTL check can
# pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set files {}
foreach line [split [read [set list [open $file_list]]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $list
read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

# synthesis
synthesize -stages $out/stages
report_results
report_checks -path_count 5

# results
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
