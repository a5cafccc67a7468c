# The seven register stages of a map read in flat timing, for every tile port
# and every bank, at the slow and fast corners of the functional mode

source [file join [file dirname [info script]] flat_timing_load.tcl]
set out $::env(FLAT_OUT)
file mkdir $out
read_mode func

# Data pins of the crossbar registers named NAME[index] for the given indexes
proc register_pins {name indexes {pin D}} {
  set pins {}
  foreach index $indexes {
    lappend pins {*}[get_pins -quiet "u_crossbar.${name}\\\[$index\\\]*/$pin"]
  }
  if {![llength $pins]} { error "no register u_crossbar.$name with indexes $indexes" }
  return $pins
}

proc bits {first count} {
  set indexes {}
  for {set index $first} {$index < $first + $count} {incr index} { lappend indexes $index }
  return $indexes
}

# Worst slack of the paths that a report_checks selection finds, in ps
proc worst_slack {delay corner selection} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scene $corner -group_path_count 1 -format slack_only {*}$selection
  }
  set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
  if {![llength $slacks]} { return "none" }
  return [tcl::mathfunc::min {*}$slacks]
}

# stages, as report_checks selections for tile t and bank b
# Register outputs are taken at their clock pins, so that a stage starts at
# the launching register and ends at the capturing one.
set address_bits 11
set word_bits 128
proc stage_selection {stage tile bank} {
  global address_bits word_bits
  set tile_index [string index $tile end]
  set tile_request [concat [register_pins pending $tile_index] \
    [register_pins pending_addr [bits [expr {$tile_index * $address_bits}] $address_bits]]]
  set bank_request [concat [register_pins bank_row [bits [expr {$bank * 8}] 8]] \
    [register_pins bank_enable $bank] [register_pins bank_read $bank]]
  set bank_output [register_pins out_data [bits [expr {$bank * $word_bits}] $word_bits]]
  set return_mux [concat [register_pins return_data [bits [expr {$tile_index * $word_bits}] $word_bits]] \
    [register_pins return_valid $tile_index]]
  set response [concat [register_pins tile_rsp_data [bits [expr {$tile_index * $word_bits}] $word_bits]] \
    [register_pins tile_rsp_valid $tile_index]]
  set macro "u_crossbar.g_bank\\\[$bank\\\].u_sram.u_macro"
  switch $stage {
    1 { return [list -through [get_pins $tile/map_req_*] -to $tile_request] }
    2 { return [list -from [clock_pins $tile_request] -to $bank_request] }
    3 { return [list -from [clock_pins $bank_request] -to [get_pins "$macro/addr_in* $macro/ce_in $macro/we_in"]] }
    4 { return [list -from [get_pins $macro/clk] -to $bank_output] }
    5 { return [list -from [clock_pins $bank_output] -to $return_mux] }
    6 { return [list -from [clock_pins $return_mux] -to $response] }
    7 { return [list -from [clock_pins $response] -through [get_pins $tile/map_rsp_*]] }
  }
}

proc clock_pins {data_pins} {
  set pins {}
  foreach pin $data_pins {
    lappend pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
  }
  return $pins
}

set names {1 "tile request -> top port" 2 "top port -> bank request" 3 "bank request -> SRAM input"
           4 "SRAM -> bank output" 5 "bank output -> return mux" 6 "return mux -> response port"
           7 "response port -> tile response"}
set table [open $out/map_latency.txt w]
puts $table [format "%-7s %4s %5s %-5s %10s %10s" tile bank stage corner setup_ps hold_ps]
set worst {}
set failures 0
foreach tile $tiles {
  for {set bank 0} {$bank < 8} {incr bank} {
    for {set stage 1} {$stage <= 7} {incr stage} {
      set selection [stage_selection $stage $tile $bank]
      foreach corner {slow fast} {
        set setup [worst_slack max $corner $selection]
        set hold [worst_slack min $corner $selection]
        puts $table [format "%-7s %4d %5d %-5s %10s %10s" $tile $bank $stage $corner $setup $hold]
        foreach {side value} [list setup $setup hold $hold] {
          if {$value eq "none" || $value < 0} { incr failures }
          set key "$stage $corner $side"
          if {$value ne "none" && (![dict exists $worst $key] || $value < [dict get $worst $key])} {
            dict set worst $key $value
          }
        }
      }
    }
  }
}
close $table

set summary [open $out/map_latency_summary.txt w]
puts $summary [format "%-5s %-34s %9s %9s %9s %9s" stage edges ss_setup ss_hold ff_setup ff_hold]
for {set stage 1} {$stage <= 7} {incr stage} {
  set row [list $stage [dict get $names $stage]]
  foreach corner {slow fast} {
    foreach side {setup hold} {
      set key "$stage $corner $side"
      lappend row [expr {[dict exists $worst $key] ? [dict get $worst $key] : "none"}]
    }
  }
  puts $summary [format "%-5s %-34s %9s %9s %9s %9s" {*}$row]
}
puts $summary "stage checks that fail or find no path: $failures of [expr {4 * 8 * 7 * 2 * 2}]"
close $summary
if {$failures} { error "map read latency: $failures stage checks fail or find no path, see $out/map_latency.txt" }
