# Hand-off views of a hardened block: one corner's timing model, and the
# abstract in the session that sets VIEW_LEF. Each corner runs alone, because
# with several corners loaded every model takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# The clock is propagated behind a tree, so the port budgets follow it.
set routed [expr {[lsearch -exact {5_route 5_3_fillcell 6_final} $::env(VIEW_SOURCE)] >= 0}]
set ::clock_tree_built [expr {![string match 3_* $::env(VIEW_SOURCE)]}]
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/views_$::env(VIEW_CORNER).spef
  read_spef $::env(OBJECTS_DIR)/views_$::env(VIEW_CORNER).spef
} else {
  estimate_parasitics -placement
}

report_checks -path_delay min_max -digits 1

# The top delays its own sinks by the mean clock arrival at the registers.
if {[info exists ::env(VIEW_INSERTION)] && $::env(VIEW_INSERTION) ne ""} {
  set file [open $::env(VIEW_INSERTION) w]
  puts $file [format "%s %.1f" $::env(VIEW_CORNER) [mean_clock_arrival clk]]
  close $file
}
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
