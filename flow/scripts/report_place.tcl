# Placed design: worst paths, congestion, the CI checks and the hand-off files
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set out $::env(PLACE_OUT)
set block [ord::get_db_block]
set failures {}
set summary {}

estimate_parasitics -placement

# timing at the slow corner
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
lappend summary "setup_wns_ps [format %.1f [expr {min(0, [sta::worst_slack_cmd max]) * 1e12}]]"
lappend summary "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
lappend summary "setup_worst_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
lappend summary "hold_worst_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"

# constraints
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
set setup_file [open $out/check_setup.rpt w]
puts $setup_file $setup_text
close $setup_file
if {[regexp {unconstrained endpoints|no clock|combinational loop} $setup_text]} {
  lappend failures "timing setup: [lindex [split [string trim $setup_text] \n] 0]"
}

# outline
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
lappend summary [format "die_box %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
lappend summary [format "core_box %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lappend summary [format "placed_utilization_pct %.1f" [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
with_output_to_variable placement_text { check_placement -verbose }
if {[regexp -nocase {violation|overlap|fail} $placement_text]} {
  lappend failures "placement: [string trim $placement_text]"
}
lappend summary "macros [llength $macros]"

# supplies
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supply
      if {$open_supply <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} {
    lappend failures "power grid $net: $message"
  }
}
lappend summary "open_supply_pins $open_supply"

# congestion
global_route -verbose -allow_congestion -congestion_report_file $out/congestion.rpt
set overflow 0
if {[file exists $out/congestion.rpt]} {
  set report [open $out/congestion.rpt]
  set overflow [regexp -all -line {^\S} [read $report]]
  close $report
}
lappend summary "congestion_markers $overflow"

# hand-off files
write_def $out/placed.def
write_verilog -remove_cells [find_physical_only_masters] $out/placed.v
lappend summary "failures [llength $failures]"

set file [open $out/place_summary.txt w]
puts $file [join $summary \n]
foreach failure $failures { puts $file "FAIL $failure" }
close $file
if {[llength $failures]} {
  error "placed design fails [llength $failures] check(s), see $out/place_summary.txt"
}
