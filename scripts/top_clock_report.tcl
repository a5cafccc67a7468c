# Clock arrival, skew and insertion delay at every tile port register of the
# routed car_top, at the slow and fast corners. The tile side is the tile's
# clock pin plus the insertion delay that the tile's timing views give.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
read_spef $::env(RESULTS_DIR)/6_final.spef
source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/car_top/clock_util.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/car_top_func.sdc
set_propagated_clock [all_clocks]

proc escaped {name} { string map {[ \\[ ] \\]} $name }

proc is_register {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }
proc is_buffer {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# Registers on the far side of a net, through buffers and inverters
proc registers_from {net direction} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set output [$iterm isOutputSignal]
      if {($direction eq "load") == $output} continue
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        set next [[$inst findITerm [expr {$direction eq "load" ? "Y" : "A"}]] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      }
    }
  }
  return [lsort -unique $found]
}

set insertion [tile_insertion $::env(TILE_INSERTION)]

set report [open $::env(CLOCK_REPORT) w]
set means {}
foreach corner {slow fast} { dict set means $corner [mean_clock_arrival clk $corner] }
puts $report [format "top register mean arrival: slow %.1f ps, fast %.1f ps" [dict get $means slow] [dict get $means fast]]
puts $report [format "tile insertion delay (views): slow %.1f ps, fast %.1f ps" [dict get $insertion slow] [dict get $insertion fast]]

set rows {}
set summary {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "car_tile"} continue
  set tile [$inst getName]
  set pin_arrival {}
  foreach corner {slow fast} { dict set pin_arrival $corner [rise_arrival $tile/clk $corner] }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
    set direction [expr {[$iterm isOutputSignal] ? "load" : "driver"}]
    foreach register [registers_from [$iterm getNet] $direction] {
      set row [list $tile [$mterm getName] [$register getName]]
      foreach corner {slow fast} {
        set top [rise_arrival "[escaped [$register getName]]/CLK" $corner]
        set tile_side [expr {[dict get $pin_arrival $corner] + [dict get $insertion $corner]}]
        set skew [expr {$top - $tile_side}]
        lappend row $top $tile_side $skew
        dict lappend summary "$tile $corner" $skew
        dict lappend summary "$tile $corner top" $top
      }
      lappend rows $row
    }
  }
  foreach corner {slow fast} {
    set skews [dict get $summary "$tile $corner"]
    set tops [dict get $summary "$tile $corner top"]
    puts $report [format "%s %s: clk pin %.1f ps, tile registers %.1f ps, %d top port registers %.1f to %.1f ps, skew %+.1f to %+.1f ps" \
      $tile $corner [dict get $pin_arrival $corner] [expr {[dict get $pin_arrival $corner] + [dict get $insertion $corner]}] \
      [llength $tops] [tcl::mathfunc::min {*}$tops] [tcl::mathfunc::max {*}$tops] \
      [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
  }
}
puts $report ""
puts $report [format "%-8s %-18s %-44s %9s %9s %8s %9s %9s %8s" tile pin register ss_top ss_tile ss_skew ff_top ff_tile ff_skew]
foreach row [lsort -index 1 [lsort -index 0 $rows]] {
  puts $report [format "%-8s %-18s %-44s %9.1f %9.1f %+8.1f %9.1f %9.1f %+8.1f" {*}$row]
}
close $report
