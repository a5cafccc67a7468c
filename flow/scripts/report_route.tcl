# Routed design: extracted timing at both corners, antennas, clocks and the figures of the run table
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/report_route.spef
read_spef $::env(OBJECTS_DIR)/report_route.spef
set out $::env(ROUTE_OUT)
set block [ord::get_db_block]
set summary {}

# timing by corner
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -digits 1 > $out/route_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $out/route_hold_$corner.rpt
  lappend summary [format "setup_worst_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  lappend summary [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  lappend summary [format "hold_worst_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  lappend summary [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
  lappend summary [format "clock_mean_%s_ps %.1f" $corner [mean_clock_arrival clk $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/route_electrical.rpt
report_clock_skew > $out/route_skew.rpt

# clock slew at register and macro clock pins
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
lappend summary [format "clock_slew_worst_ps %.1f %s" $worst $worst_pin]

# layout
set antennas [check_antennas -report_file $out/route_antennas.rpt]
lappend summary "antenna_violations $antennas"
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
lappend summary [format "cell_area_um2 %.1f" $cell_area]
lappend summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
lappend summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
lappend summary "cells $cells"

set file [open $out/route_summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
