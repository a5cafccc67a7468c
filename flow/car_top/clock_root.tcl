# Clock root of car_top, ahead of the tree
# The tile and bank clock pins leave the clock net here, because the tree
# builder would hang them on an early macro tree of their own. The tree is
# built for the top's registers, and clock_macros.tcl joins the macros to it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die dx] / 2.0) / $dbu}] [expr {([$die yMin] + [$die dy] / 2.0) / $dbu}]]

source [file join [file dirname [info script]] clock_util.tcl]
source [file join [file dirname [info script]] .. scripts macro_clock_gates.tcl]

# Macro clock pins off the net
# A bank behind its clock gate leaves the tree at the gate's clock pin.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 120 "macro [$inst getName] has no connected clk pin"
  }
  set gate [clock_gate_of $pin]
  if {$gate ne ""} { set pin [$gate findITerm CLK] }
  $pin disconnect
  lappend ::macro_clock_pins [$inst getName]
}
puts "clock_root: [llength $::macro_clock_pins] macro clock pins taken off the tree"

# Root buffer in the middle band
# The tree builder keeps a buffer that stands on the clock net, and builds the
# trunk from the south edge up to it. dont_touch keeps it where it is placed.
set clock_net [[$block findBTerm clk] getNet]
set root [insert_buffer -net [$clock_net getName] -buffer_cell BUFx16f_ASAP7_75t_R \
  -location $centre -buffer_name clk_root -net_name clk_root]
set_dont_touch $root
set ::clock_root_name [get_full_name $root]
puts [format "clock_root: root buffer %s at %.1f %.1f um" [get_full_name $root] {*}$centre]
