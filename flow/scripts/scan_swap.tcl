# Swap every plain flop for its scan twin (DFFHQN to SDFH, DFFLQN to SDFL),
# except those that SCAN_SKIP_INSTANCES names. Both kinds have QN only.

set block [ord::get_db_block]
set db [ord::get_db]
set skip_patterns {}
if {[info exists ::env(SCAN_SKIP_INSTANCES)]} { set skip_patterns $::env(SCAN_SKIP_INSTANCES) }

set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL"} { error "scan_swap: no port scan_en" }
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_term connect $enable_net
}

set swapped 0
set skipped 0
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} { lappend flops $inst }
}

foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]

  set skip 0
  foreach pattern $skip_patterns {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    incr skipped
    continue
  }

  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    error "scan_swap: $name is a $master, which has no scan twin"
  }
  set twin [$db findMaster SDF${edge}${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "scan_swap: no SDF${edge}${size}_ASAP7_75t_$vt for $name" }

  # Keep the pins' nets, the place and the name.
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $enable_net
  $scan setOrient $orient
  $scan setLocation {*}$location
  if {$status ne "NONE"} { $scan setPlacementStatus $status }
  incr swapped
}

puts "scan_swap: $swapped flops swapped to scan flops, $skipped left out"
if {$swapped == 0} { error "scan_swap: no flop swapped" }
