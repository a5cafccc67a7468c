# Stitch the scan flops into chains by location, from scan_in[k] to
# scan_out[k]. SCAN_CHAINS lists each chain as INDEX:CLOCK_PORT, and a chain
# takes only flops clocked from that port, so no chain needs a lockup latch.
# Each SDFH stage inverts, because QN feeds the next SI. A chain of odd length
# therefore ends in an inverter and one of even length in a buffer, and every
# chain shifts scan_in to scan_out unchanged.

set block [ord::get_db_block]
set db [ord::get_db]

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# scan flops by clock port
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set port [clock_port [$inst findITerm CLK]]
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] index port
  dict lappend chains $port $index
}
foreach port [dict keys $domains] {
  if {![dict exists $chains $port]} {
    error "scan_stitch: [llength [dict get $domains $port]] scan flops on clock '$port' have no chain"
  }
}

# Chains of one clock take bands of equal count from south to north. Inside a
# band the chain snakes through stripes of twenty rows, west to east and back.
set stripe [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set record {}
dict for {port indexes} $chains {
  if {![dict exists $domains $port]} { error "scan_stitch: no scan flop on clock '$port'" }
  set flops [lsort -integer -index 2 [dict get $domains $port]]
  set total [llength $flops]
  set count [llength $indexes]
  set first 0
  foreach chain $indexes {
    set position [lsearch -exact $indexes $chain]
    set length [expr {$total / $count + ($position < $total % $count ? 1 : 0)}]
    set band [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    set keyed {}
    foreach flop $band {
      lassign $flop inst x y
      set row [expr {$y / $stripe}]
      lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set order [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

    # scan input
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    if {$in_term eq "NULL"} { error "scan_stitch: no port scan_in\[$chain\]" }
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_term connect $net
    }

    # flops
    set step 0
    foreach entry $order {
      set inst [lindex $entry 0]
      set scan_in [$inst findITerm SI]
      if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
      $scan_in connect $net
      set out [$inst findITerm QN]
      set net [$out getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_$step"]
        $out connect $net
      }
      lappend record "$chain $step [$inst getName]"
      incr step
    }

    # scan output, freed from the tie that the RTL gives it
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$out_term eq "NULL"} { error "scan_stitch: no port scan_out\[$chain\]" }
    set out_net [$out_term getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
      $out_term connect $out_net
    }
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $driver }
    }
    if {$length % 2} {
      set end_master [$db findMaster INVx1_ASAP7_75t_R]
    } else {
      set end_master [$db findMaster BUFx2_ASAP7_75t_R]
    }
    set end [odb::dbInst_create $block $end_master "scan_end_$chain"]
    [$end findITerm A] connect $net
    [$end findITerm Y] connect $out_net
    $end setLocation {*}[[lindex [lindex $order end] 0] getLocation]
    $end setPlacementStatus PLACED
    puts "scan_stitch: chain $chain on $port has $length flops and ends in [$end_master getName]"
  }
}

global_connect

if {[info exists ::env(RESULTS_DIR)]} {
  set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
  puts $file "# chain position instance"
  puts $file [join $record "\n"]
  close $file
}
