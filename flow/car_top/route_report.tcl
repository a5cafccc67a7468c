# Routed car_top: timing of each mode at both corners, and the run-table figures

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set out $::env(ROUTE_OUT)
read_spef $::env(RESULTS_DIR)/6_final.spef
source /opt/signoff/sdc.tcl
set summary {}

# Worst slack of one side in one corner, in ps
proc worst_slack {delay corner} {
  with_output_to_variable text { report_checks -path_delay $delay -scene $corner -group_path_count 1 -format slack_only }
  set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
  if {![llength $slacks]} { return "none" }
  return [tcl::mathfunc::min {*}$slacks]
}

# timing by mode and corner
foreach {mode sdc} [string map {= " "} $::env(MODE_SDCS)] {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    report_checks -path_delay max -scene $corner -group_path_count 10 -digits 1 > $out/route_${mode}_${corner}_setup.rpt
    report_checks -path_delay min -scene $corner -group_path_count 10 -digits 1 > $out/route_${mode}_${corner}_hold.rpt
    lappend summary "${mode}_${corner}_setup_wns_ps [worst_slack max $corner]"
    lappend summary "${mode}_${corner}_hold_wns_ps [worst_slack min $corner]"
  }
  with_output_to_variable text { report_tns -max -digits 1 }
  lappend summary "${mode}_setup_tns_ps [lindex [string trim $text] end]"
}

# cells and area
set cell_area 0.0
set cells 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {[string match hold* [$inst getName]]} { incr hold_buffers }
}
set dbu [$block getDbUnitsPerMicron]
lappend summary [format "standard_cells %d" $cells]
lappend summary [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu / $dbu}]]
lappend summary "hold_buffers $hold_buffers"
set die [$block getDieArea]
lappend summary [format "die_area_um2 %.1f" [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]]

# router markers
set markers 0
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
lappend summary "router_markers $markers"

set file [open $out/route_summary.txt w]
puts $file [join $summary \n]
close $file
