# Metal-only ECO of release 1.5 on the routed base tile: the SHIFT.CLAMP
# register and the video-range clamp of the output pixels, wired from spare
# cells. The clamp sits behind the sender's queue, where the output port
# register loads the head entry, because the path into the beat registers
# has too little slack for spare cells (run M1). No base cell is added,
# moved, removed or resized, and only the nets whose pins change are
# rerouted.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_base.odb eco_base.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers by their RTL names, without escapes and the suffix that
# synthesis adds
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0} { dict set registers [string range $name 0 [expr {$cut - 1}]] $inst }
}
proc register {name} {
  if {![dict exists $::registers $name]} { error "eco_clamp: no register $name" }
  return [dict get $::registers $name]
}
proc register_name {inst} {
  set name [string map {\\ ""} [$inst getName]]
  return [string range $name 0 [expr {[string first "\$" $name] - 1}]]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco_clamp: [$inst getName]/$pin is not connected" }
  return $net
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco_clamp: net [$net getName] has no driver"
}
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

# Spare cells by group and kind, in index order
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z]+[0-9]+)_([A-Za-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} {
    dict lappend spares $group,$kind [list $index $inst]
  }
}
dict for {key list} $spares { dict set spares $key [lsort -integer -index 0 $list] }

set touched {}
proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}
set used {}
proc take {group kind} {
  set key $group,$kind
  if {![dict exists $::spares $key] || [llength [dict get $::spares $key]] == 0} {
    error "eco_clamp: no spare $kind left in $group"
  }
  set list [dict get $::spares $key]
  dict set ::spares $key [lrange $list 1 end]
  set inst [lindex $list 0 1]
  $inst setDoNotTouch 0
  lappend ::used $inst
  return $inst
}
proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
}
proc new_net {name} {
  return [odb::dbNet_create $::block eco_clamp_$name]
}

# Group centers, for choosing the nearest group that still has a cell
set group_points {}
dict for {key list} $spares {
  set group [lindex [split $key ,] 0]
  foreach entry $list { dict lappend group_points $group [[lindex $entry 1] getLocation] }
}
set group_center {}
dict for {group points} $group_points {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  dict set group_center $group [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
proc groups_near {x y} {
  set order {}
  dict for {group center} $::group_center {
    lassign $center cx cy
    lappend order [list [expr {abs($cx - $x) + abs($cy - $y)}] $group]
  }
  return [lmap entry [lsort -integer -index 0 $order] { lindex $entry 1 }]
}
proc available {group kind} {
  set key $group,$kind
  return [expr {[dict exists $::spares $key] && [llength [dict get $::spares $key]] > 0}]
}

# Tie nets of a group, from its own tie-high and tie-low spares
set ties {}
proc tie {group level} {
  if {![dict exists $::ties $group,$level]} {
    lassign [expr {$level ? {TIEHIx1 H} : {TIELOx1 L}}] kind pin
    set net [pin_net [take $group $kind] $pin]
    $net setDoNotTouch 0
    touch $net
    dict set ::ties $group,$level $net
  }
  return [dict get $::ties $group,$level]
}

# One gate with a new output net. Each choice is a cell kind and its input
# pins. The first group in the list that holds one of the kinds gives the
# cell, so that a far group serves only when the near ones are used up. ONE
# and ZERO in a choice stand for the group's own tie nets.
proc gate {name groups choices} {
  foreach group $groups {
    foreach {kind inputs} $choices {
      if {![available $group $kind]} continue
      set inst [take $group $kind]
      set out [new_net $name]
      foreach {pin net} $inputs {
        if {$net eq "ONE"} { set net [tie $group 1] }
        if {$net eq "ZERO"} { set net [tie $group 0] }
        wire $inst $pin $net
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { wire $inst [[$iterm getMTerm] getName] $out }
      }
      return $out
    }
  }
  error "eco_clamp: no spare for $name among [join [dict keys $choices] {, }]"
}
proc inverter {name groups input} {
  return [gate $name $groups [list INVx2 [list A $input] NAND2x1 [list A $input B ONE] \
    NOR2x1 [list A $input B ZERO] XOR2x1 [list A $input B ONE]]]
}
proc and2 {name groups a b} {
  return [gate $name $groups [list AND2x2 [list A $a B $b] AND3x1 [list A $a B $b C ONE] \
    AND4x1 [list A $a B $b C ONE D ONE]]]
}
proc and3 {name groups a b c} {
  return [gate $name $groups [list AND3x1 [list A $a B $b C $c] AND4x1 [list A $a B $b C $c D ONE]]]
}

global_route -start_incremental

# Write decode of SHIFT. Every shift_word multiplexer takes the same two
# select nets, load and hold, each already low in reset. Hold is the one
# that pairs with the register's own output.
set common {}
for {set bit 0} {$bit < 12} {incr bit} {
  set mux [driver [pin_net [register u_config.shift_word\[$bit\]] D]]
  set inputs {}
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
  }
  if {$bit == 0} {
    set common [lsort -unique $inputs]
    continue
  }
  set shared {}
  foreach net $common {
    if {$net in $inputs} { lappend shared $net }
  }
  set common $shared
}
if {[llength $common] != 2} { error "eco_clamp: shift_word multiplexers share [llength $common] nets, not 2" }
set top_bit [register u_config.shift_word\[11\]]
set mux [driver [pin_net $top_bit D]]
set own [pin_net $top_bit QN]
set hold ""
foreach term {{A1 A2 A3} {B1 B2}} {
  set nets [lmap pin $term { pin_net $mux $pin }]
  set holds_own 0
  foreach net $nets {
    set source [driver $net]
    if {[string match INV* [[$source getMaster] getName]] && [pin_net $source A] eq $own} { set holds_own 1 }
  }
  foreach net $nets {
    if {$net in $common} {
      if {$holds_own} { set hold $net } else { set load $net }
    }
  }
}
if {$hold eq "" || ![info exists load]} { error "eco_clamp: no load and hold pair in [$mux getName]" }
puts "eco_clamp: SHIFT load [$load getName], hold [$hold getName]"

# Registers the ECO reads. Every register gives its value inverted on QN.
set write_bit_n [pin_net [register u_config.write_data\[12\]] QN]
set reset [pin_net [register local_rst_n] QN]
set address_n {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend address_n [pin_net [register u_config.address\[$bit\]] QN]
}
set read_register [register u_config.cfg_rdata\[12\]]

# The register, its write logic and the read-back take the groups nearest
# to the configuration port registers.
lassign [$read_register getLocation] x y
set near [groups_near $x $y]

# Clamp register. A spare flop has no reset pin, so the load and hold
# selects, both low in reset, clear it. Its QN is the inverted clamp bit.
set flop ""
foreach group $near {
  if {[available $group SDFHx1]} {
    set flop [take $group SDFHx1]
    break
  }
}
set clamp_n [new_net clamp_n]
wire $flop QN $clamp_n
set clamp [inverter clamp $near $clamp_n]
set write_bit [inverter write_bit $near $write_bit_n]
set next [gate clamp_next $near [list AO22x1 [list A1 $load A2 $write_bit B1 $hold B2 $clamp]]]
wire $flop D $next

# The clamp register's clock comes from the leaf net of the nearest register
# whose leaf drives no port register, so that the clock arrival at the tile's
# ports stays as in the base.
proc through_buffers {net direction depth} {
  set reached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "forward" && [$iterm isInputSignal]} {
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} { lappend reached $inst }
      if {$depth < 8 && [regexp {^(BUF|INV|HB)} $master]} {
        lappend reached {*}[through_buffers [pin_net $inst Y] forward [expr {$depth + 1}]]
      }
    }
    if {$direction eq "backward" && [$iterm isOutputSignal]} {
      if {[[$inst getMaster] isSequential]} { lappend reached $inst }
      if {$depth < 8 && [regexp {^(BUF|INV|HB)} $master]} {
        lappend reached {*}[through_buffers [pin_net $inst A] backward [expr {$depth + 1}]]
      }
    }
  }
  return $reached
}
# A clock net is gated when a clock gate drives it, directly or through
# clock buffers.
proc gated_clock {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return 0 }
    set source [driver $net]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
    set net [pin_net $source A]
  }
  error "eco_clamp: no end to the clock path above [$net getName]"
}
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  foreach inst [through_buffers $net $direction 0] { dict set port_registers [$inst getName] 1 }
}
set leaf_has_port {}
foreach name [dict keys $port_registers] {
  dict set leaf_has_port [[pin_net [$block findInst $name] CLK] getName] 1
}
set nearest ""
dict for {name inst} $registers {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set clock [$pin getNet]
  if {![string match clknet_leaf_* [$clock getName]]} continue
  if {[dict exists $leaf_has_port [$clock getName]]} continue
  if {[gated_clock $clock]} continue
  set gap [distance $inst $flop]
  if {$nearest eq "" || $gap < $best} {
    set nearest $inst
    set best $gap
  }
}
set leaf [pin_net $nearest CLK]
wire $flop CLK $leaf
puts [format "eco_clamp: clamp register %s clocked from %s, as %s at %.1f um, %d port registers kept off it" \
  [$flop getName] [$leaf getName] [$nearest getName] $best [dict size $port_registers]]

# Scan. The flop joins the chain of the nearest chained register, right
# after it, with that register's scan enable.
set chains {}
set chain_file [open $::env(RESULTS_DIR)/eco_base_chains.txt]
foreach line [split [read $chain_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} { error "eco_clamp: chain line '$line'" }
  dict lappend chains $chain $name
}
close $chain_file
set after ""
dict for {chain names} $chains {
  foreach name [lrange $names 0 end-1] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_clamp: chain register $name is not in the base" }
    set gap [distance $inst $flop]
    if {$after eq "" || $gap < $best} {
      set after $inst
      set best $gap
      set after_chain $chain
    }
  }
}
set names [dict get $chains $after_chain]
set position [lsearch -exact $names [$after getName]]
set successor [$block findInst [lindex $names [expr {$position + 1}]]]
set link [pin_net $successor SI]
wire $flop SI $link
wire $flop SE [pin_net $after SE]
wire $successor SI $clamp_n
dict set chains $after_chain [linsert $names [expr {$position + 1}] [$flop getName]]
puts [format "eco_clamp: chain %d, after %s and before %s, %.1f um away" $after_chain [$after getName] [$successor getName] $best]

# Read-back. SHIFT is word 0x39 (address bits 5, 4, 3 and 0 set), and the
# read data bit is 0 for that word in the base, so the clamp bit is ORed in
# for that word outside reset.
set ones_high [gate ones_high $near [list NOR2x1 [list A [lindex $address_n 5] B [lindex $address_n 4]]]]
set ones_low [gate ones_low $near [list NOR2x1 [list A [lindex $address_n 3] B [lindex $address_n 0]]]]
set clamp_run [gate clamp_run $near [list NOR2x1 [list A $clamp_n B $reset]]]
set select [gate read_select $near [list AND4x1 [list A $ones_high B $ones_low C [lindex $address_n 2] D [lindex $address_n 1]]]]
set read_old [pin_net $read_register D]
set read_new [gate read_data $near [list AO21x1 [list A1 $select A2 $clamp_run B $read_old]]]
wire $read_register D $read_new

# Video range, one clamp for each pixel of the beat. The port register
# pix_out_data loads the head of the queue on a send, through a multiplexer
# that takes each bit either as the queue register's value or, through a
# gate of its own, as its inverted output. The clamp takes the value (an
# inverter makes it where the base has none) and gives the multiplexer what
# it took before, inverted again where needed. Bits 9 to 7 are the same in
# P, 64 and 940 whenever the clamp acts, so only bits 6 to 0 move. Low means
# P < 64 and high P > 940, each only with the clamp bit set.
proc queue_bit {bit} {
  set head [register u_sender.queue\[0\]\[$bit\]]
  set inverted [pin_net $head QN]
  set value ""
  foreach iterm [input_loads $inverted] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} { set value [pin_net $inst Y] }
  }
  return [list $value $inverted]
}
proc port_pins {bit value inverted} {
  set mux [driver [pin_net [register u_sender.pix_out_data\[$bit\]] D]]
  set pins {}
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$value ne "" && $net eq $value} {
      lappend pins [list $iterm 1]
      continue
    }
    set source [driver $net]
    if {[[$source getMaster] isSequential]} continue
    foreach other [$source getITerms] {
      if {[$other isInputSignal] && [$other getNet] eq $inverted} {
        if {[llength [input_loads $net]] != 1} { error "eco_clamp: [$net getName] feeds more than pix_out_data\[$bit\]" }
        lappend pins [list $other 0]
      }
    }
  }
  if {[llength $pins] == 0} { error "eco_clamp: pix_out_data\[$bit\] takes no queue\[0\]\[$bit\]" }
  return $pins
}

# Each lane has a home group of its own, the nearest one left, and takes
# further cells from the groups nearest to its home. The clamp bit reaches
# the lanes through a buffer and is inverted again in each home group.
set homes {}
for {set lane 0} {$lane < 4} {incr lane} {
  set sum_x 0
  set sum_y 0
  for {set bit 0} {$bit < 10} {incr bit} {
    lassign [[register u_sender.pix_out_data\[[expr {10 * $lane + $bit}]\]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  foreach group [groups_near [expr {$sum_x / 10}] [expr {$sum_y / 10}]] {
    if {$group ni $homes} {
      lappend homes $group
      break
    }
  }
}
set clamp_lanes [gate clamp_lanes $near [list BUFx4 [list A $clamp_n]]]
set moved 0
for {set lane 0} {$lane < 4} {incr lane} {
  set home [lindex $homes $lane]
  set groups [groups_near {*}[dict get $group_center $home]]
  puts "eco_clamp: lane $lane in $home, then [lrange $groups 1 2]"
  set clamp [inverter lane${lane}_clamp $groups $clamp_lanes]
  set p {}
  set pins {}
  for {set bit 0} {$bit < 10} {incr bit} {
    set index [expr {10 * $lane + $bit}]
    lassign [queue_bit $index] value inverted
    if {$bit < 7} { dict set pins $bit [port_pins $index $value $inverted] }
    if {$value eq ""} { set value [inverter lane${lane}_value_$bit $groups $inverted] }
    dict set p $bit $value
  }
  set n [string cat lane $lane _]
  proc b {bit} { upvar 1 p p; return [dict get $p $bit] }
  set none_98 [gate ${n}none_98 $groups [list NOR2x1 [list A [b 9] B [b 8]] NOR3x1 [list A [b 9] B [b 8] C ZERO]]]
  set none_76 [gate ${n}none_76 $groups [list NOR2x1 [list A [b 7] B [b 6]] NOR3x1 [list A [b 7] B [b 6] C ZERO]]]
  set none [and2 ${n}none $groups $none_98 $none_76]
  set low_n [gate ${n}low_n $groups [list NAND2x1 [list A $clamp B $none]]]
  set top_three [and3 ${n}top_three $groups [b 9] [b 8] [b 7]]
  set any_10 [gate ${n}any_10 $groups [list OR2x2 [list A [b 1] B [b 0]]]]
  set above_44 [gate ${n}above_44 $groups [list AND4x1 [list A [b 5] B [b 3] C [b 2] D $any_10]]]
  set above_47 [gate ${n}above_47 $groups [list AO21x1 [list A1 [b 5] A2 [b 4] B [b 6]]]]
  set above [gate ${n}above $groups [list AO22x1 [list A1 $clamp A2 $above_44 B1 $clamp B2 $above_47]]]
  set high [and2 ${n}high $groups $top_three $above]
  set high_n [gate ${n}high_n $groups [list NAND2x1 [list A $top_three B $above]]]
  set bit_6_n [inverter ${n}bit_6_n $groups [b 6]]
  set out {}
  dict set out 6 [gate ${n}pixel_6 $groups [list OAI21x1 [list A1 $bit_6_n A2 $high B $low_n]]]
  foreach bit {5 3 2} {
    dict set out $bit [gate ${n}pixel_$bit $groups [list AO21x1 [list A1 [b $bit] A2 $low_n B $high]]]
  }
  foreach bit {4 1 0} {
    dict set out $bit [and3 ${n}pixel_$bit $groups [b $bit] $low_n $high_n]
  }
  dict for {bit list} $pins {
    foreach entry $list {
      lassign $entry iterm positive
      set net [dict get $out $bit]
      if {!$positive} {
        if {![dict exists $out n$bit]} { dict set out n$bit [inverter ${n}pixel_${bit}_n $groups $net] }
        set net [dict get $out n$bit]
      }
      wire [$iterm getInst] [[$iterm getMTerm] getName] $net
      incr moved
    }
  }
}
puts "eco_clamp: $moved port multiplexer pins moved to the clamps"
# Reroute the touched nets. ASAP7 has no antenna rules, and the antenna cure
# could add cells, so it stays off.
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# Slack of every new net at global route, both corners, before the wires are
# drawn
estimate_parasitics -global_routing
foreach net [lsort [lmap net $touched { $net getName }]] {
  if {![string match eco_clamp_* $net]} continue
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $delay -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    dict set global_slack $net $delay $slack
  }
  puts [format "eco_clamp: global route %-26s setup %8s hold %8s ps" $net \
    [dict get $global_slack $net max] [dict get $global_slack $net min]]
}
if {[info exists ::env(ECO_STOP_AT_GLOBAL_ROUTE)]} {
  report_checks -through [get_nets eco_clamp_lane3_pixel_5] -fields {cap slew fanout input_pins} -digits 1 > $::env(REPORTS_DIR)/eco_global_route.rpt
  report_checks -through [get_nets eco_clamp_read_data] -fields {cap slew fanout input_pins} -digits 1 >> $::env(REPORTS_DIR)/eco_global_route.rpt
  puts "eco_clamp: stopped at global route"
  exit
}

set_thread_count $::env(NUM_CORES)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -skip_antennas -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

foreach inst $used {
  if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

# Spares used and left, by group and kind
set record [open $::env(RESULTS_DIR)/eco_spares.txt w]
puts $record "# group kind used left"
set counted {}
foreach inst $used {
  regexp {^spare_([a-z]+[0-9]+)_([A-Za-z0-9]+)_} [$inst getName] -> group kind
  dict incr counted $group,$kind
}
foreach key [lsort [dict keys $spares]] {
  lassign [split $key ,] group kind
  set count [expr {[dict exists $counted $key] ? [dict get $counted $key] : 0}]
  puts $record "$group $kind $count [llength [dict get $spares $key]]"
}
close $record

# Chain list of the ECO
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance"
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $chain_file "$chain $position $name"
    incr position
  }
}
close $chain_file

puts "eco_clamp: [llength $used] spare cells wired, [llength $touched] nets rerouted"
puts "eco_clamp: [check_wiring] wiring faults"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
