# Metal-only ECO: the REVISION register at 0x014, wired from the register
# block's spare cells on the routed base. No base cell is added, moved,
# removed or resized. Only the nets whose pins change are rerouted.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_base.odb eco_base.sdc
set block [ord::get_db_block]
set revision 0x01060106
set group spare_regs0_

# Registers by their RTL names, without escapes and the suffix that
# synthesis adds
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0} { dict set registers [string range $name 0 [expr {$cut - 1}]] $inst }
}
proc register {name} {
  if {![dict exists $::registers $name]} { error "eco_revision: no register $name" }
  return [dict get $::registers $name]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco_revision: [$inst getName]/$pin is not connected" }
  return $net
}

# Spare cells of the register group, by kind, in index order
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp "^${group}(\[A-Za-z0-9\]+)_(\\d+)\$" $name -> kind index]} {
    dict lappend spares $kind [list $index $inst]
  }
}
dict for {kind list} $spares { dict set spares $kind [lsort -integer -index 0 $list] }

# Every net whose pins change is rerouted, old wires first destroyed.
set touched {}
proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

# A spare is taken off its tie net pin by pin as it is wired.
proc take {kind} {
  if {![dict exists $::spares $kind] || [llength [dict get $::spares $kind]] == 0} {
    error "eco_revision: no spare $kind left in $::group"
  }
  set list [dict get $::spares $kind]
  dict set ::spares $kind [lrange $list 1 end]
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
  return [odb::dbNet_create $::block eco_revision_$name]
}
set used {}

global_route -start_incremental

# Address decode of word 0x005 from the sampled address, whose flops give
# the inverted bits on QN: a0 & a2 and every other bit low
set inverted {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend inverted [pin_net [register u_regs.sampled_address\[$bit\]] QN]
}
set upper_low [new_net upper_low]
set gate [take AND4x1]
foreach pin {A B C D} bit {1 3 4 5} { wire $gate $pin [lindex $inverted $bit] }
wire $gate Y $upper_low
set top_low [new_net top_low]
set gate [take AND4x1]
foreach pin {A B C D} bit {6 7 8 9} { wire $gate $pin [lindex $inverted $bit] }
wire $gate Y $top_low
set ones [new_net ones]
set gate [take NOR2x1]
wire $gate A [lindex $inverted 0]
wire $gate B [lindex $inverted 2]
wire $gate Y $ones
set decode [new_net decode]
set gate [take AND3x1]
wire $gate A $upper_low
wire $gate B $top_low
wire $gate C $ones
wire $gate Y $decode

# A clock net is gated when a clock gate drives it, directly or through
# clock buffers.
proc gated_clock {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  error "eco_revision: no end to the clock path above [$net getName]"
}

# The select register. A spare flop has its clock pin tied, so it is joined
# to the clock leaf net of the nearest register of the register block whose
# clock no gate stops, since the select must load on every edge. Its QN is
# the inverted select, buffered for the 32 bits.
set select_n [new_net select_n]
set flop [take SDFHx1]
lassign [$flop getLocation] flop_x flop_y
set nearest ""
dict for {name inst} $registers {
  if {![string match u_regs.* $name] || [$inst findITerm CLK] eq "NULL"} continue
  if {[gated_clock [pin_net $inst CLK]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $inst
    set best $distance
  }
}
set leaf [pin_net $nearest CLK]
puts "eco_revision: select register clocked from [$leaf getName], as [$nearest getName]"
wire $flop D $decode
wire $flop CLK $leaf
wire $flop QN $select_n
set select_n_buffered [new_net select_n_buffered]
set gate [take BUFx4]
wire $gate A $select_n
wire $gate Y $select_n_buffered

# Each bit's other input is the complement of its REVISION value, from the
# group's tie cells on the output nets that the base gives them.
set one [pin_net [take TIEHIx1] H]
$one setDoNotTouch 0
touch $one
set zero [pin_net [take TIELOx1] L]
$zero setDoNotTouch 0
touch $zero

# A net leads to the scan chain when an SI pin lies behind it, directly or
# through buffers and inverters.
proc leads_to_scan {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set inst [$iterm getInst]
    if {$depth < 8 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [leads_to_scan $out [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}

# The functional loads of a net. A buffer that feeds the scan chain as well
# is looked through, so that the chain keeps it.
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set out [expr {[regexp {^(BUF|INV|HB)} $master] ? [[$inst findITerm Y] getNet] : "NULL"}]
    if {$out eq "NULL" || ![leads_to_scan $out]} {
      lappend loads $iterm
    } elseif {[string match INV* $master]} {
      if {[llength [functional_loads $out]]} { error "eco_revision: [$inst getName] inverts for both scan and logic" }
    } else {
      lappend loads {*}[functional_loads $out]
    }
  }
  return $loads
}

# Registers whose inputs a load pin reaches through logic, by RTL name
proc cone_registers {iterm} {
  set reached {}
  set seen {}
  set front [list $iterm]
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach load $front {
      set inst [$load getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[[$inst getMaster] isSequential]} {
        set name [string map {\\ ""} [$inst getName]]
        lappend reached [string range $name 0 [expr {[string first "\$" $name] - 1}]]
        continue
      }
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach other [[$out getNet] getITerms] {
          if {[$other isInputSignal]} { lappend next $other }
        }
      }
    }
    set front $next
  }
  return $reached
}

# One OA21 on each local read data register's output. The register's QN is
# the inverted data, and QN & (select_n | ~REVISION bit) is the inverted
# data with REVISION ORed in. The loads towards the read data register move
# to the OA21, also from behind a buffer that the scan chain shares. The
# register's own hold path and the scan chain stay on QN.
set moved 0
for {set bit 0} {$bit < 32} {incr bit} {
  set data [pin_net [register u_regs.local_rdata\[$bit\]] QN]
  set loads {}
  foreach iterm [functional_loads $data] {
    set reached [cone_registers $iterm]
    set to_read [expr {[lsearch -glob $reached u_regs.core_rdata*] >= 0}]
    set to_local [expr {[lsearch -glob $reached u_regs.local_rdata*] >= 0}]
    if {$to_read && $to_local} { error "eco_revision: a load of local_rdata\[$bit\] feeds both registers" }
    if {$to_read} { lappend loads $iterm }
  }
  if {[llength $loads] == 0} { error "eco_revision: local_rdata\[$bit\] has no load towards the read data register" }
  set merged [new_net data_$bit]
  set gate [take OA21x2]
  wire $gate A1 $select_n_buffered
  wire $gate A2 [expr {($revision >> $bit) & 1 ? $zero : $one}]
  wire $gate Y $merged
  foreach iterm $loads {
    wire [$iterm getInst] [[$iterm getMTerm] getName] $merged
    incr moved
  }
  wire $gate B $data
}
puts "eco_revision: $moved loads of the local read data moved to the OA21 gates"

# Reroute the touched nets. ASAP7 has no antenna rules, and the antenna cure
# could add cells, so it stays off.
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set_thread_count $::env(NUM_CORES)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -skip_antennas -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

foreach inst $used {
  if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
puts "eco_revision: [llength $used] spare cells wired, [llength $touched] nets rerouted"
puts "eco_revision: [check_wiring] wiring faults"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
