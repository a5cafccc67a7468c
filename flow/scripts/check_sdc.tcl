# One mode's SDC against the placed design. Every endpoint must be constrained;
# names that match nothing show as warnings in the log, which CI reads.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(CHECK_SDC)

with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
puts $text
if {[regexp {unconstrained endpoints|no clock|combinational loop} $text]} {
  error "[file tail $::env(CHECK_SDC)]: [lindex [split [string trim $text] \n] 0]"
}
