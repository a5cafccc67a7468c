# Flat timing of car_top and its tiles in one mode at the slow and fast corners

source [file join [file dirname [info script]] flat_timing_load.tcl]
set out $::env(FLAT_OUT)
set mode $::env(FLAT_MODE)
file mkdir $out

# Worst slack of one side in one corner, in ps
proc side_figures {delay corner args} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scene $corner -group_path_count 1 -format slack_only {*}$args
  }
  set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
  if {![llength $slacks]} { return "none" }
  return [tcl::mathfunc::min {*}$slacks]
}

# Functional ports of the tile instances. A hierarchical input pin stands for
# every pin that its net reaches inside the tile, so the clock, reset and
# test pins, which fan out to most of the tile, stay out.
set tile_ports [get_pins -quiet {u_tile*/pix_* u_tile*/map_* u_tile*/cfg_* u_tile*/stat_*}]

# Each mode runs in a session of its own, because a second SDC read into the
# same session adds to the first one's constraints instead of replacing them.
read_mode $mode

# clock periods as read, for the period check
set periods [open $out/clocks_$mode.txt w]
foreach clock [all_clocks] {
  puts $periods "$mode [get_name $clock] [get_property $clock period]"
}
close $periods

set failures {}
set summary [open $out/summary_$mode.txt w]
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $out/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -scene $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $out/${mode}_${corner}_hold.rpt
  report_checks -path_delay min_max -scene $corner -through $tile_ports -group_path_count 10 \
    -digits 1 > $out/${mode}_${corner}_tile_ports.rpt

  set setup [side_figures max $corner]
  set hold [side_figures min $corner]
  set port_setup [side_figures max $corner -through $tile_ports]
  set port_hold [side_figures min $corner -through $tile_ports]
  with_output_to_variable tns_text { report_tns -max -digits 1 }
  regexp {([-0-9.]+)\s*$} [string trim $tns_text] -> tns
  puts $summary [format "%-6s %-5s %12s %12s %12s %12s %12s" $mode $corner $setup $tns $hold $port_setup $port_hold]
  foreach {name value} [list setup $setup hold $hold port_setup $port_setup port_hold $port_hold] {
    if {$value eq "none" || $value < 0} { lappend failures "$mode $corner $name $value" }
  }
}
close $summary

# Paths between clk and axi_clk. Their slack is what the SoC may spend on
# skew between the two clock pins.
set crossing [open $out/crossing_$mode.txt w]
foreach corner {slow fast} {
  foreach {from to} {clk axi_clk axi_clk clk} {
    set setup [side_figures max $corner -from [get_clocks $from] -to [get_clocks $to]]
    set hold [side_figures min $corner -from [get_clocks $from] -to [get_clocks $to]]
    puts $crossing [format "%-6s %-5s %-8s %-8s setup %8s hold %8s" $mode $corner $from $to $setup $hold]
    foreach {name value} [list setup $setup hold $hold] {
      if {$value eq "none" || $value < 0} { lappend failures "$mode $corner $from to $to $name $value" }
    }
  }
}
close $crossing

# SRAM inputs apart from the flops, since their fast view is an estimate
set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] \
  -filter "direction == input && name != clk"]
if {![llength $macro_inputs]} { lappend failures "no SRAM input pins found" }
set macros [open $out/macro_hold_$mode.txt w]
foreach corner {slow fast} {
  set hold [side_figures min $corner -to $macro_inputs]
  puts $macros [format "%-6s %-5s SRAM inputs, least hold %8s" $mode $corner $hold]
  if {$hold eq "none" || $hold < 0} { lappend failures "$mode $corner SRAM input hold $hold" }
}
close $macros
if {[llength $failures]} { error "flat timing fails: [join $failures {, }]" }
