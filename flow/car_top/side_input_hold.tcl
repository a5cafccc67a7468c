# Side input hold, mended on the routed and extracted layout

# The side inputs must fit between hold at FF and setup in flat timing,
# which reads them 18 ps worse than the top alone. Repair at global routing
# counts their budgets from the reference register chosen after the tree,
# but the tile branch trim moves the mean arrival after routing, and in run
# N2 the top then missed hold at FF on side_valid into ready (-16.3 ps) and
# on seven side_data bits (up to -1.3 ps). We mend them here against the
# flow's SDC, read again so that the budgets count from the final mean.
#
# A register that one delay cell mends, where setup pays for it, gets one
# ahead of its D pin (about +8 ps of hold at FF for 18 ps of setup at SS).
# Any other register gets a clock buffer of its own from the input net of
# its leaf driver, which clocks it about 20 ps earlier at FF and 31 ps
# earlier at SS, and the RVT cells of its path take the LVT flavour to win
# back setup. The side_valid path into ready needs this, because its logic
# is 3.6 times slower at SS than at FF.

set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set delay_cell BUFx2_ASAP7_75t_SL
set clock_cell BUFx2_ASAP7_75t_SL
set delay_hold_gain 8.0
set delay_setup_cost 20.0

# The flow's SDC sees the side inputs 5 ps later than the specification, so
# this target keeps 2 ps of hold at FF in sign-off.
set hold_target 7.0

# Worst slack of one side from a port into one register pin, in ps
proc side_slack {port pin delay corner} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scene $corner -from [get_ports $port] -to [get_pins $pin] -format slack_only
  }
  set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
  if {![llength $slacks]} { return "" }
  return [tcl::mathfunc::min {*}$slacks]
}

# Registers short of hold, with their setup slack
set short {}
foreach port [get_ports {side_valid side_data[*]}] {
  set name [get_full_name $port]
  foreach path [find_timing_paths -from $port -path_delay min -scene fast -group_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set hold [get_property $path slack]
    if {$hold >= $hold_target} continue
    set setup [side_slack $name $pin max slow]
    lappend short [list $name $pin $hold $setup]
  }
}

global_route -start_incremental
set touched {}
set placed {}
set clocked {}
set count 0
foreach entry $short {
  lassign $entry port pin hold setup
  set inst [$block findInst [file dirname $pin]]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  if {$hold_target - $hold <= $delay_hold_gain && $setup ne "" && $setup >= $delay_setup_cost} {
    set cell [insert_buffer -load_pins [get_pins $pin] -buffer_cell $delay_cell -location $location \
      -buffer_name side_hold_$count -net_name side_hold_$count]
    set cell [$block findInst [get_full_name $cell]]
    lappend touched [[$cell findITerm A] getNet] [[$cell findITerm Y] getNet]
    set kind "delay cell"
  } else {
    set clock_pin [$inst findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set leaf_driver ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    set source_net [[$leaf_driver findITerm A] getNet]
    set cell [odb::dbInst_create $block [$db findMaster $clock_cell] side_clock_$count]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block side_clock_$count]
    $clock_net setSigType CLOCK
    $clock_pin disconnect
    [$cell findITerm A] connect $source_net
    [$cell findITerm Y] connect $clock_net
    $clock_pin connect $clock_net
    lappend touched $leaf_net $source_net $clock_net
    lappend clocked [list $port $pin]
    set kind "clock buffer from [$source_net getName]"
  }
  lappend placed $cell
  puts [format "side_input_hold: %s into %s, hold %.1f ps, setup %s ps: %s" $port $pin $hold $setup $kind]
  incr count
}

# Room for the new cells, then the touched nets routed again. The filler
# masters are taken from the layout, because the final stage does not get
# the flow's list.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [lsearch -exact $fillers [$master getName]] < 0} {
    lappend fillers [$master getName]
  }
}
if {$count > 0} {
  remove_fillers
  detailed_placement
  check_placement -verbose
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental
if {$count > 0} {
  set_thread_count $::env(NUM_CORES)
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -skip_antennas -output_drc $::env(REPORTS_DIR)/side_input_hold_drc.rpt -verbose 1
  filler_placement $fillers
  global_connect
}

# LVT on the paths into the registers with a clock buffer of their own. The
# flavour keeps the footprint, so no wire moves.
set swapped 0
foreach entry $clocked {
  lassign $entry port pin
  foreach end [find_timing_paths -from [get_ports $port] -to [get_pins $pin] -path_delay max -scene slow] {
    foreach point [get_property $end points] {
      set name [get_full_name [get_property $point pin]]
      if {[string first / $name] < 0} continue
      set cell [$block findInst [file dirname $name]]
      set master [[$cell getMaster] getName]
      if {[[$cell getMaster] isSequential] || ![string match *_ASAP7_75t_R $master]} continue
      $cell swapMaster [$db findMaster [string range $master 0 end-1]L]
      incr swapped
    }
  }
}
puts "side_input_hold: $count registers mended, [llength $touched] nets routed again, $swapped cells to LVT"
