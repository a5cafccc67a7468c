# Side input hold, mended on the routed and extracted layout

# The side inputs must fit between hold at FF and setup in flat timing,
# which reads them 18 ps worse than the top alone. Repair at global routing
# counts their budgets from the reference register chosen after the tree,
# but the tile branch trim moves the mean arrival after routing, and in run
# N2 the top then missed hold at FF on side_valid into ready (-16.3 ps) and
# on seven side_data bits (up to -1.3 ps). We mend them here against the
# flow's SDC, read again so that the budgets count from the final mean, in
# rounds that each end with routing and a new extraction.
#
# A register short of hold gets a delay cell ahead of its D pin (about +8 ps
# of hold at FF for 18 ps of setup at SS) where setup pays for one. Where it
# does not, the register gets a clock buffer of its own from the input net of
# its leaf driver, which clocks it about 20 ps earlier at FF and 31 ps
# earlier at SS, and every cell of its path takes the SLVT flavour, which
# gives back more setup than hold. The side_valid path into ready needs
# this, because its logic is 3.6 times slower at SS than at FF.

set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set delay_cell BUFx2_ASAP7_75t_SL
set clock_cell BUFx2_ASAP7_75t_SL

# The flow's SDC sees the side inputs 5 ps later for hold and 25 ps later
# for setup than the specification. These targets keep 6 ps of hold at FF
# and 26 ps of setup at SS in sign-off, which leaves 8 ps in flat timing.
# Sign-off's extraction read 3.3 ps less hold than the flow's on one of
# these paths (run R22's first attempt).
set hold_target 11.0
set setup_floor 1.0
set delay_setup_cost 18.0

# Worst slack of one side from a port into one register pin, in ps
proc side_slack {port pin delay corner} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scene $corner -from [get_ports $port] -to [get_pins $pin] -format slack_only
  }
  set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
  if {![llength $slacks]} { return "" }
  return [tcl::mathfunc::min {*}$slacks]
}

# Registers short of hold, each with its port and setup slack
proc side_short {target} {
  set short {}
  foreach port [get_ports {side_valid side_data[*]}] {
    set name [get_full_name $port]
    foreach path [find_timing_paths -from $port -path_delay min -scene fast -group_path_count 100 \
                    -endpoint_path_count 1] {
      set hold [get_property $path slack]
      if {$hold >= $target} continue
      set pin [get_full_name [get_property $path endpoint]]
      lappend short [list $name $pin $hold [side_slack $name $pin max slow]]
    }
  }
  return $short
}

# The filler masters are taken from the layout, because the final stage
# does not get the flow's list.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [lsearch -exact $fillers [$master getName]] < 0} {
    lappend fillers [$master getName]
  }
}

# Each round extracts in the process corner that the trim defined.
set clocked {}
set delays 0
set buffers 0
set rounds 0
while 1 {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/side_input_hold.spef
  read_spef $::env(RESULTS_DIR)/side_input_hold.spef
  set short [side_short $hold_target]
  if {![llength $short]} break
  if {$rounds == 4} {
    utl::error FLW 132 "side_input_hold: [llength $short] side inputs still short of hold after $rounds rounds"
  }
  incr rounds
  set round $rounds

  # Edits of this round
  global_route -start_incremental
  set touched {}
  set swaps {}
  foreach entry $short {
    lassign $entry port pin hold setup
    set inst [$block findInst [file dirname $pin]]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    if {$setup ne "" && $setup - $delay_setup_cost >= $setup_floor} {
      set cell [insert_buffer -load_pins [get_pins $pin] -buffer_cell $delay_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name side_hold_delay -net_name side_hold_net]
      set cell [$block findInst [get_full_name $cell]]
      lappend touched [[$cell findITerm A] getNet] [[$cell findITerm Y] getNet]
      set kind "delay cell"
      incr delays
    } elseif {[lsearch -exact $clocked $pin] < 0} {
      set clock_pin [$inst findITerm CLK]
      set leaf_net [$clock_pin getNet]
      set leaf_driver ""
      foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
      }
      set source_net [[$leaf_driver findITerm A] getNet]
      set cell [odb::dbInst_create $block [$db findMaster $clock_cell] side_clock_buffer_$buffers]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set clock_net [odb::dbNet_create $block side_clock_net_$buffers]
      $clock_net setSigType CLOCK
      $clock_pin disconnect
      [$cell findITerm A] connect $source_net
      [$cell findITerm Y] connect $clock_net
      $clock_pin connect $clock_net
      lappend touched $leaf_net $source_net $clock_net
      lappend clocked $pin
      lappend swaps [list $port $pin]
      set kind "clock buffer from [$source_net getName]"
      incr buffers
    } else {
      utl::error FLW 131 "side_input_hold: $pin keeps $hold ps of hold with $setup ps of setup, and has its clock buffer"
    }
    puts [format "side_input_hold: round %d, %s into %s, hold %.1f ps, setup %s ps: %s" \
      $round $port $pin $hold $setup $kind]
  }

  # Room for the new cells, then the touched nets routed again
  remove_fillers
  detailed_placement
  check_placement -verbose
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  set_thread_count $::env(NUM_CORES)
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -skip_antennas -output_drc $::env(REPORTS_DIR)/side_input_hold_drc.rpt -verbose 1
  filler_placement $fillers
  global_connect

  # SLVT on the paths into the registers that took a clock buffer. The
  # flavour keeps the footprint, so no wire moves.
  foreach entry $swaps {
    lassign $entry port pin
    foreach end [find_timing_paths -from [get_ports $port] -to [get_pins $pin] -path_delay max -scene slow] {
      foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        if {[string first / $name] < 0} continue
        set cell [$block findInst [file dirname $name]]
        set master [[$cell getMaster] getName]
        if {[[$cell getMaster] isSequential] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
        $cell swapMaster [$db findMaster ${stem}SL]
      }
    }
  }
}
puts "side_input_hold: $delays delay cells and $buffers clock buffers in $rounds rounds"
