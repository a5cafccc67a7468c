# SRAM paths in flat timing with the macros' typical view scaled to the slow
# and fast corners by the logic's own corner ratio. The slacks are estimates,
# and a negative one is reported, not failed.

# corner ratio of the logic
# The tile's mean clock arrival at its registers, from its timing views, is a
# chain of buffers and wire of the same kit at each corner.
set arrival {}
set file [open $::env(SRAM_RATIO_SOURCE)]
foreach line [split [read $file] \n] {
  if {[regexp {^(ss|tt|ff) ([0-9.]+)$} [string trim $line] -> corner value]} { dict set arrival $corner $value }
}
close $file
foreach corner {ss tt ff} {
  if {![dict exists $arrival $corner]} { error "sram sensitivity: no $corner arrival in $::env(SRAM_RATIO_SOURCE)" }
}
set ratio(slow) [expr {[dict get $arrival ss] / [dict get $arrival tt]}]
set ratio(fast) [expr {[dict get $arrival ff] / [dict get $arrival tt]}]

source [file join [file dirname [info script]] flat_timing_load.tcl]
set out $::env(FLAT_OUT)
file mkdir $out
read_mode func

set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]
if {![llength $inputs] || ![llength $outputs]} { error "sram sensitivity: no SRAM pins" }
set sram_cells [get_lib_cells */fakeram_*]

proc worst {delay corner args} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scene $corner -group_path_count 1 -format slack_only {*}$args
  }
  set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
  if {![llength $slacks]} { error "sram sensitivity: no $delay path at $corner for $args" }
  return [tcl::mathfunc::min {*}$slacks]
}

# Derates apply to every corner at once, so each corner is timed with its own
# scaling in turn, 5% of on-chip variation on top as in sign-off.
set summary [open $out/sram_sensitivity.txt w]
puts $summary [format "logic ratio SS/TT %.3f, FF/TT %.3f (tile clock arrival %s, %s and %s ps)" \
  $ratio(slow) $ratio(fast) [dict get $arrival ss] [dict get $arrival tt] [dict get $arrival ff]]
puts $summary [format "%-6s %-24s %14s %14s" corner check "sign-off view" scaled]
foreach {corner delay} {slow max fast min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
  set base_in [worst $delay $corner -to $inputs]
  set base_out [worst $delay $corner -through $outputs]
  foreach kind {cell_delay cell_check} {
    set_timing_derate -early [expr {$ratio($corner) * 0.95}] -$kind $sram_cells
    set_timing_derate -late [expr {$ratio($corner) * 1.05}] -$kind $sram_cells
  }
  set scaled_in [worst $delay $corner -to $inputs]
  set scaled_out [worst $delay $corner -through $outputs]
  set_timing_derate -early 1.0 -cell_check $sram_cells
  set_timing_derate -late 1.0 -cell_check $sram_cells
  puts $summary [format "%-6s %-24s %14s %14s" $corner "$check into SRAM inputs" $base_in $scaled_in]
  puts $summary [format "%-6s %-24s %14s %14s" $corner "$check from SRAM outputs" $base_out $scaled_out]
}
close $summary
