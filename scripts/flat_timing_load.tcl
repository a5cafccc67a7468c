# Both levels of car_top read flat: the top's and the tile's final netlists,
# each level's parasitics and the slow and fast libraries

set platform $::env(FLOW_HOME)/platforms/asap7
set project $::env(PROJECT_DIR)

# libraries
# The tile is linked from its netlist, so its abstract stays out. The kit's
# later fast SIMPLE file repeats cells of the one that the flow reads.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2*.lib*] {
      if {[string match *_250407.* $file]} continue
      read_liberty -corner $corner $file
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# netlists
read_verilog $::env(TILE_NETLIST_FINAL)
read_verilog $::env(TOP_NETLIST_FINAL)
link_design -hier car_top

# Parasitics of one level for one corner. Sign-off's extraction is used where
# it names the corner (ss or ff) and sign-off read the same DEF as the level's
# final one, else the flow's single file. Dates can't decide this, because a
# rebuild that gives the same layout leaves sign-off's files older.
proc layout_text {path} {
  set file [open $path]
  set text [regsub -all -line {^#.*\n} [read $file] ""]
  close $file
  return $text
}

proc level_spef {folder fallback corner} {
  set signoff_def [file join [file dirname $folder] layout final.def]
  set final_def [file join [file dirname $fallback] 6_final.def]
  if {![file exists $signoff_def] || ![file exists $final_def]
      || [layout_text $signoff_def] ne [layout_text $final_def]} {
    return $fallback
  }
  set pattern [dict get {slow {*[sS][sS]*.spef *slow*.spef *WC*.spef} fast {*[fF][fF]*.spef *fast*.spef *BC*.spef}} $corner]
  foreach name $pattern {
    set found [glob -nocomplain -directory $folder $name]
    if {[llength $found]} { return [lindex $found 0] }
  }
  return $fallback
}

set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
foreach corner {slow fast} {
  set top_spef [level_spef $::env(TOP_PARASITICS) $::env(TOP_SPEF) $corner]
  set tile_spef [level_spef $::env(TILE_PARASITICS) $::env(TILE_SPEF) $corner]
  puts "flat: $corner corner reads $top_spef and, for each tile, $tile_spef"
  read_spef -corner $corner $top_spef
  foreach tile $tiles {
    read_spef -corner $corner -path $tile $tile_spef
  }
}

# Reads one mode's SDC from the project, with the clock tree built
proc read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/car_top_$mode.sdc
  set_propagated_clock [all_clocks]
}
