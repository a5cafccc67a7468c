# Supply layers, then the tile clock branch trimmed on the extracted layout

source [file join [file dirname [info script]] layer_rc.tcl]

# Tile branch flavours
# Estimates before routing put the tile branch 10 to 40 ps away from where
# the extracted layout has it against the registers. Its cells are therefore
# set here to the threshold-voltage flavours that bring the tile registers
# nearest to the top's registers against the port budgets' skew windows
# (30 ps slow, 15 ps fast). A flavour has the same footprint, so no wire moves.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_util.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The extracted parasitics reach both corners only through a SPEF file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/clock_trim.spef
read_spef $::env(RESULTS_DIR)/clock_trim.spef

set insertion [tile_insertion $::env(TILE_INSERTION)]

set branch {}
foreach inst [$block getInsts] {
  if {[string match clk_tiles* [$inst getName]]} { lappend branch $inst }
}
set probe ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "car_tile"} { set probe "[$inst getName]/clk" ; break }
}
set means {}
foreach corner {slow fast} { dict set means $corner [mean_clock_arrival clk $corner] }

# Every mix of flavours over the branch, as lists of suffixes
set mixes {{}}
foreach inst $branch {
  set longer {}
  foreach mix $mixes {
    foreach flavour {R L SL} { lappend longer [concat $mix $flavour] }
  }
  set mixes $longer
}

unset_dont_touch [get_cells clk_tiles*]
set best {}
foreach mix $mixes {
  foreach inst $branch flavour $mix {
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour" name
    $inst swapMaster [$db findMaster $name]
  }
  set error 0.0
  set skews {}
  foreach {corner window} {slow 30.0 fast 15.0} {
    set skew [expr {[dict get $means $corner] - [rise_arrival $probe $corner] - [dict get $insertion $corner]}]
    lappend skews $skew
    set error [expr {max($error, abs($skew) / $window)}]
  }
  if {![llength $best] || $error < [lindex $best 0]} {
    set best [list $error $mix {*}$skews]
  }
}
lassign $best error mix slow_skew fast_skew
foreach inst $branch flavour $mix {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour" name
  $inst swapMaster [$db findMaster $name]
}
set_dont_touch [get_cells clk_tiles*]
puts [format "clock_trim: %d tile branch cells as %s, skew %+.1f ps slow, %+.1f ps fast, %.0f%% of the window" \
  [llength $branch] $mix $slow_skew $fast_skew [expr {100 * $error}]]

# Side inputs short of hold after the trim
source [file join [file dirname [info script]] side_input_hold.tcl]
