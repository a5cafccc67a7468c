# Metal-only ECO of release 1.5 on the routed base tile: the SHIFT.CLAMP
# register and the video-range clamp of the output pixel, wired from spare
# cells. No base cell is added, moved, removed or resized, and only the nets
# whose pins change are rerouted.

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

# One gate: cell kind from a group, its inputs as pin net pairs, and a new
# net on its output
proc gate {group kind name inputs} {
  set inst [take $group $kind]
  set out [new_net $name]
  foreach {pin net} $inputs { wire $inst $pin $net }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { wire $inst [[$iterm getMTerm] getName] $out }
  }
  return $out
}

global_route -start_incremental

# The pixel bus between the adder's clamp and the beat registers. Each bit
# drives the load multiplexers of beat_data[30 + bit] and of the three
# beat_pixels registers of that bit, and nothing else.
set pixel {}
set pixel_loads {}
for {set bit 0} {$bit < 10} {incr bit} {
  set mux [driver [pin_net [register u_requant.beat_data\[[expr {30 + $bit}]\]] D]]
  set net [pin_net $mux A1]
  set loads [input_loads $net]
  set expected [list u_requant.beat_data\[[expr {30 + $bit}]\]]
  foreach lane {0 1 2} { lappend expected u_requant.beat_pixels\[$lane\]\[$bit\] }
  set reached {}
  foreach load $loads {
    foreach target [input_loads [pin_net [$load getInst] Y]] {
      if {[[$target getMTerm] getName] eq "D"} { lappend reached [register_name [$target getInst]] }
    }
  }
  if {[lsort $reached] ne [lsort $expected]} {
    error "eco_clamp: pixel bit $bit ([$net getName]) reaches [lsort $reached]"
  }
  dict set pixel $bit $net
  dict set pixel_loads $bit $loads
}
puts "eco_clamp: pixel bus found, 4 loads a bit"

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

# Cells from the requantizer's group, beside the pixel path and the
# configuration port registers, and from the map port's group next to it
set near requant0
set far map0

# Clamp register. A spare flop has no reset pin, so the load and hold
# selects, both low in reset, clear it. Its QN is the inverted clamp bit.
set flop [take $near SDFHx1]
set clamp_n [new_net clamp_n]
wire $flop QN $clamp_n
set clamp [gate $near INVx2 clamp [list A $clamp_n]]
set write_bit [gate $far INVx2 write_bit [list A $write_bit_n]]
set next [gate $near AO22x1 clamp_next [list A1 $load A2 $write_bit B1 $hold B2 $clamp]]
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
set ones_high [gate $far NOR2x1 ones_high [list A [lindex $address_n 5] B [lindex $address_n 4]]]
set ones_low [gate $far NOR2x1 ones_low [list A [lindex $address_n 3] B [lindex $address_n 0]]]
set clamp_run [gate $far NOR2x1 clamp_run [list A $clamp_n B $reset]]
set select [gate $far AND4x1 read_select [list A $ones_high B $ones_low C [lindex $address_n 2] D [lindex $address_n 1]]]
set read_old [pin_net $read_register D]
set read_new [gate $far AO21x1 read_data [list A1 $select A2 $clamp_run B $read_old]]
wire $read_register D $read_new

# Video range. Low means P < 64 and high P > 940, each only with the clamp
# bit set. Bits 9 to 7 are the same in P, 64 and 940 whenever either holds,
# so only bits 6 to 0 change. The pixel arrives late, so high is built in
# four levels: P > 940 is P[9:7] = 7 and P[6:0] > 44, that is bit 6, or bit
# 5 with bit 4, or bit 5 with bits 3, 2 and one of bits 1 and 0.
proc p {bit} { return [dict get $::pixel $bit] }
set one [pin_net [take $near TIEHIx1] H]
$one setDoNotTouch 0
touch $one
set low_upper [gate $near NOR3x1 low_upper [list A $clamp_n B [p 9] C [p 8]]]
set low_lower [gate $near NOR2x1 low_lower [list A [p 7] B [p 6]]]
set low_n [gate $near NAND2x1 low_n [list A $low_upper B $low_lower]]
set top_three [gate $far AND3x1 top_three [list A [p 9] B [p 8] C [p 7]]]
set any_10 [gate $near OR2x2 any_10 [list A [p 1] B [p 0]]]
set above_44 [gate $near AND4x1 above_44 [list A [p 5] B [p 3] C [p 2] D $any_10]]
set above_47 [gate $near AO21x1 above_47 [list A1 [p 5] A2 [p 4] B [p 6]]]
set above [gate $near AO22x1 above [list A1 $clamp A2 $above_44 B1 $clamp B2 $above_47]]
set high [gate $near AND2x2 high [list A $top_three B $above]]
set high_n [gate $near NAND2x1 high_n [list A $top_three B $above]]

# New pixel bits. Bit 6 is set by low and cleared by high, bits 5, 3 and 2
# the reverse, and bits 4, 1 and 0 are cleared by either.
set bit_6_n [gate $near INVx2 bit_6_n [list A [p 6]]]
set clamped {}
dict set clamped 6 [gate $near OAI21x1 pixel_6 [list A1 $bit_6_n A2 $high B $low_n]]
foreach bit {5 3 2} {
  dict set clamped $bit [gate $near AO21x1 pixel_$bit [list A1 [p $bit] A2 $low_n B $high]]
}
foreach bit {4 1} {
  dict set clamped $bit [gate $near AND3x1 pixel_$bit [list A [p $bit] B $low_n C $high_n]]
}
dict set clamped 0 [gate $near AND4x1 pixel_0 [list A [p 0] B $low_n C $high_n D $one]]

# The beat registers' multiplexers move to the new bits.
set moved 0
dict for {bit net} $clamped {
  foreach iterm [dict get $pixel_loads $bit] {
    wire [$iterm getInst] [[$iterm getMTerm] getName] $net
    incr moved
  }
}
puts "eco_clamp: $moved pixel loads moved to the clamp"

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
  report_checks -through [get_nets eco_clamp_pixel_5] -fields {cap slew fanout input_pins} -digits 1 > $::env(REPORTS_DIR)/eco_global_route.rpt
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
