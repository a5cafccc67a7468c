# One level and mode for the hand-off: standalone constraints, and in the
# functional mode the ports whose timing runs through or to an SRAM

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

# Both corners are loaded, so that the reference register of the budgets is
# the one nearest the mean clock arrival at the slow and the fast corner.
define_corners slow fast
foreach {corner kit_corner block_lib} [list slow SS $::env(HANDOFF_SLOW_LIB) fast FF $::env(HANDOFF_FAST_LIB)] {
  foreach vt {RVT LVT SLVT} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2*.lib*] {
      if {[string match *_250407.* $file]} continue
      read_liberty -corner $corner $file
    }
  }
  foreach lib [concat $::env(HANDOFF_MACRO_LIBS) $block_lib] {
    read_liberty -corner $corner $lib
  }
}

# layout
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef -corner slow $::env(HANDOFF_SLOW_SPEF)
read_spef -corner fast $::env(HANDOFF_FAST_SPEF)

# constraints, with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 2 $::env(HANDOFF_OUT_SDC)

# The driving cell keeps no library name, so that any corner's library
# serves.
set file [open $::env(HANDOFF_OUT_SDC)]
set lines [lmap line [split [read $file] "\n"] {
  if {[string match "set_driving_cell *" $line]} { regsub { -library \S+} $line "" line }
  set line
}]
close $file
set file [open $::env(HANDOFF_OUT_SDC) w]
puts -nonewline $file [join $lines "\n"]
close $file

# One file a corner with numbers only, for timers without -reference_pin. A
# delay counted from a register's clock pin becomes one counted from the clock
# port's ideal edge: an input arrives the mean arrival later, and an output is
# captured the mean arrival later, so its delay shrinks by as much.
foreach {corner suffix} {slow ss fast ff} {
  set out [open [file rootname $::env(HANDOFF_OUT_SDC)]_$suffix.sdc w]
  set arrivals {}
  foreach line $lines {
    if {[regexp {^(set_(input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$} \
          $line -> command direction value clock middle rest]} {
      if {![dict exists $arrivals $clock]} { dict set arrivals $clock [mean_clock_arrival $clock $corner] }
      set arrival [dict get $arrivals $clock]
      set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      set line [format "%s %.2f -clock \[get_clocks {%s}\]%s%s" $command $value $clock $middle $rest]
    } elseif {[string match "*-reference_pin*" $line]} {
      error "handoff: unresolved reference pin in: $line"
    }
    puts $out $line
  }
  dict for {clock arrival} $arrivals {
    puts $out [format "# %s: budgets counted from the mean register clock arrival, %.1f ps at the %s corner" $clock $arrival $corner]
  }
  close $out
}

if {$mode ne "func"} { exit }

# SRAM arcs
# A port is listed when a timed path joins it to a pin of an SRAM macro, or
# to a block pin whose own arc was listed in the block's model.
set targets [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *]]
if {![llength $targets]} { error "no SRAM macro in $level" }
if {$::env(HANDOFF_BLOCK_ARCS) ne ""} {
  set file [open $::env(HANDOFF_BLOCK_ARCS)]
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend targets {*}[get_pins "*/[lindex $line 0]"]
  }
  close $file
}

# The query must see paths that exist, or an empty list proves nothing.
with_output_to_variable text { report_checks -to $targets -format end }
if {[string match "*No paths*" $text]} { error "no timed path reaches an SRAM pin in $level" }

suppress_message STA 9771
proc has_path {args} {
  with_output_to_variable text { report_checks -format end {*}$args }
  return [expr {![string match "*No paths*" $text]}]
}

set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
}
set found {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clocks} continue
  if {[get_property $port direction] eq "input"} {
    set hit [expr {[has_path -from $port -to $targets] || [has_path -from $port -through $targets]}]
  } else {
    set hit [expr {[has_path -from $targets -to $port] || [has_path -through $targets -to $port]}]
  }
  if {$hit} { lappend found "$name [get_property $port direction]" }
}

set file [open $::env(HANDOFF_SRAM_ARCS) w]
puts $file "# $level ports whose model arcs run through or to an SRAM macro, [llength $found] of [llength [get_ports *]]"
foreach line $found { puts $file $line }
close $file
puts "handoff: $level has [llength $found] ports with SRAM paths"
