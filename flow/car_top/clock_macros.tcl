# Tile and bank clock pins on the finished tree, then timing repair

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_util.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set insertion [tile_insertion $::env(TILE_INSERTION)]

# Clock port of a net reached through buffers and inverters alone, else ""
proc ungated_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CLKBUF)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Banks on the register tree
# Each bank clock pin gets a driver of its own, fed from the net that feeds the
# ungated clk leaf whose driver stands nearest to the pin, so the bank is
# clocked with the registers around it. A bank pin (25 fF) loads a leaf like
# some fifty registers: on the register leaf itself (releases 1.0 to 1.2 up to run
# S6) it took that leaf's clock-pin slew to 60.6 ps at the typical corner even
# behind a BUFx16f, over sign-off's 60 ps.
# From release 1.4 the bank's clock gate takes the driver, and the gate drives
# the bank pin.
set leaves {}
set seen {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  if {[ungated_source $net] ne "clk"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [$net getName] [list $net [$iterm getInst] {*}[[$iterm getInst] getLocation]]
    }
  }
}
set tiles {}
set banks {}
foreach name $::macro_clock_pins {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "car_tile"} {
    lappend tiles $inst
    continue
  }
  set pin [$inst findITerm clk]
  set gate [clock_gate_of $pin]
  if {$gate ne ""} { set pin [$gate findITerm CLK] }
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {net_name entry} $leaves {
    lassign $entry net leaf_driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  lassign $best leaf_net leaf_driver leaf_x leaf_y
  set index [llength $banks]
  set bank_driver [odb::dbInst_create $block [$leaf_driver getMaster] clk_bank${index}_driver]
  $bank_driver setLocation $leaf_x $leaf_y
  $bank_driver setPlacementStatus PLACED
  set bank_net [odb::dbNet_create $block clk_bank${index}]
  $bank_net setSigType CLOCK
  [$bank_driver findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$bank_driver findITerm Y] connect $bank_net
  $pin connect $bank_net
  lappend banks [list $name $bank_driver $leaf_net]
  puts [format "clock_macros: %s/clk on its own driver %s beside %s, %.1f um from the pin" $name \
    [$bank_driver getName] [$leaf_driver getName] [expr {double($best_distance) / $dbu}]]
}

# Each bank driver gets the size that brings the bank pin's slow-corner
# arrival nearest to the mean of its leaf's registers.
estimate_parasitics -placement
foreach bank $banks {
  lassign $bank name bank_driver leaf_net
  set total 0.0
  set count 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set total [expr {$total + [rise_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" slow]}]
    incr count
  }
  set target [expr {$total / $count}]
  set best {}
  foreach size {4f 5 6f 8 10 12f 16f} {
    $bank_driver swapMaster [$db findMaster BUFx${size}_ASAP7_75t_R]
    estimate_parasitics -placement
    set error [expr {abs([rise_arrival $name/clk slow] - $target)}]
    if {![llength $best] || $error < [lindex $best 0]} { set best [list $error $size] }
  }
  lassign $best error size
  $bank_driver swapMaster [$db findMaster BUFx${size}_ASAP7_75t_R]
  estimate_parasitics -placement
  puts [format "clock_macros: %s BUFx%s, bank pin %.1f ps against %d leaf registers at %.1f ps (slow)" \
    [$bank_driver getName] $size [rise_arrival $name/clk slow] $count $target]
}

# Takes a delay stage out again and joins its loads to its input net
proc remove_stage {stage} {
  set input_net [[$stage findITerm A] getNet]
  set output_net [[$stage findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $stage} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output_net
}

# Puts buffers ahead of the load pins of a net, one behind the other, as long
# as each brings the figure that the measure command returns nearer to target.
# A stage that does not is taken out again. Returns the number kept.
proc delay_loads {net_name load_pins cell location measure target} {
  set block [ord::get_db_block]
  set before [{*}$measure]
  set stages 0
  while {$stages < 24} {
    set stage [insert_buffer -load_pins $load_pins -buffer_cell $cell -location $location \
      -buffer_name ${net_name}_delay -net_name ${net_name}_delay]
    estimate_parasitics -placement
    set after [{*}$measure]
    if {abs($after - $target) < abs($before - $target)} {
      set before $after
      incr stages
      continue
    }
    remove_stage [$block findInst [get_full_name $stage]]
    estimate_parasitics -placement
    break
  }
  return $stages
}

# Clock pins that a net drives, as timing pins
proc net_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

# Tile branch and register delay
# A driver beside the root feeds the four tile clock pins, and the register
# tree behind the root is delayed until the top's registers arrive one tile
# insertion delay after the tile pins, at the slow corner. Small stages on the
# tile branch then take up what is left.
set root [$block findInst $::clock_root_name]
set root_net [[$root findITerm Y] getNet]
lassign [$root getLocation] root_x root_y
set location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
set register_loads [net_loads $root_net]
set driver [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_R] clk_tiles_driver]
$driver setLocation $root_x $root_y
$driver setPlacementStatus PLACED
set tile_net [odb::dbNet_create $block clk_tiles]
$tile_net setSigType CLOCK
[$driver findITerm A] connect $root_net
[$driver findITerm Y] connect $tile_net
foreach inst $tiles {
  [$inst findITerm clk] connect $tile_net
}
estimate_parasitics -placement

set probe "[[lindex $tiles 0] getName]/clk"
set tile_registers [list apply {{probe insertion} { expr {[rise_arrival $probe slow] + $insertion} }} \
  $probe [dict get $insertion slow]]
set register_mean [list mean_clock_arrival clk slow]
set register_stages 0
if {[{*}$register_mean] < [{*}$tile_registers]} {
  set register_stages [delay_loads clk_core $register_loads BUFx12f_ASAP7_75t_R $location \
    $register_mean [{*}$tile_registers]]
}
set tile_stages [delay_loads clk_tiles [get_pins [$driver getName]/A] BUFx2_ASAP7_75t_R $location \
  $tile_registers [{*}$register_mean]]

# AXI clock
# The two clocks are timed as one, so the AXI tree gets the same delay ahead
# of it, next to its port.
set axi_port [$block findBTerm axi_clk]
set axi_net [$axi_port getNet]
set axi_box [$axi_port getBBox]
set axi_location [list [expr {double([$axi_box xMin]) / $dbu}] [expr {double([$axi_box yMax]) / $dbu + 2.0}]]
set axi_stages [delay_loads axi_clk_root [net_loads $axi_net] BUFx12f_ASAP7_75t_R $axi_location \
  [list mean_clock_arrival axi_clk slow] [{*}$register_mean]]

# Trim on a trial route
# Placement estimates put the tile branch 40 ps later against the registers
# than the routed layout has it. The branch is therefore trimmed on a trial
# global route: up to two more small stages and the driver size, for the
# smallest error against the port budgets' skew windows (30 ps slow, 15 ps
# fast). The stages sit at the driver, so the trial routes stay valid. This
# still leaves some 20 ps, which clock_trim.tcl takes up after routing.
global_route
estimate_parasitics -global_routing
set means {}
foreach corner {slow fast} { dict set means $corner [mean_clock_arrival clk $corner] }
set sizes {2 3 4 4f 5 6f 8 10 12f 16f}
set extra_stages {}
set best {}
for {set extra 0} {$extra <= 2} {incr extra} {
  if {$extra > 0} {
    set stage [insert_buffer -load_pins [get_pins [$driver getName]/A] -buffer_cell BUFx2_ASAP7_75t_R \
      -location $location -buffer_name clk_tiles_delay -net_name clk_tiles_delay]
    lappend extra_stages [$block findInst [get_full_name $stage]]
  }
  foreach size $sizes {
    $driver swapMaster [$db findMaster BUFx${size}_ASAP7_75t_R]
    estimate_parasitics -global_routing
    set error 0.0
    foreach {corner window} {slow 30.0 fast 15.0} {
      set skew [expr {[dict get $means $corner] - [rise_arrival $probe $corner] - [dict get $insertion $corner]}]
      set error [expr {max($error, abs($skew) / $window)}]
    }
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $extra $size]
    }
  }
}
lassign $best best_error best_extra best_size
foreach stage [lrange $extra_stages $best_extra end] {
  remove_stage $stage
}
$driver swapMaster [$db findMaster BUFx${best_size}_ASAP7_75t_R]
incr tile_stages $best_extra
estimate_parasitics -global_routing
puts [format "clock_macros: tile driver BUFx%s with %d more stages, %.0f%% of the skew window used on the trial route" \
  $best_size $best_extra [expr {100 * $best_error}]]

set_dont_touch [get_cells {clk_tiles* clk_bank* clk_core_delay* axi_clk_root_delay*}]
puts "clock_macros: $register_stages register delay stages, $tile_stages tile delay stages, $axi_stages AXI delay stages"

foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  set pin_arrival [rise_arrival $probe $corner]
  set tile_arrival [expr {$pin_arrival + [dict get $insertion $corner]}]
  puts [format "clock_macros: %s registers %.1f ps, tile pins %.1f ps, tile registers %.1f ps (%+.1f)" \
    $corner $mean $pin_arrival $tile_arrival [expr {$tile_arrival - $mean}]]
}

# Port budgets against the finished tree
# Setup only here: hold is repaired after global routing, on its parasitics.
# Repaired here on placement estimates, hold took 2,936 buffers (run S6's
# layout, before the bank drivers) and put three of them on the D pins of the
# generator's record registers, which cost the side_valid path 98 ps at SS
# and left it at -0.5 ps in flat timing once the bank drivers came in. With
# hold left to global routing the same layout takes 1,969 hold buffers and
# keeps the same FF hold slack (runs C1 and C2).
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
