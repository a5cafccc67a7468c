# Queries shared by the car_top floorplan scripts

# Instances of one master, ordered by the last number in their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    if {$numbers eq ""} {
      utl::error FLW 110 "instance [$inst getName] of $master_name has no index in its name"
    }
    lappend found [list [lindex $numbers end] $inst]
  }
  set ordered {}
  set expected 0
  foreach entry [lsort -integer -index 0 $found] {
    if {[lindex $entry 0] != $expected} {
      utl::error FLW 111 "instances of $master_name are not numbered 0 to [expr {[llength $found] - 1}]"
    }
    lappend ordered [lindex $entry 1]
    incr expected
  }
  return $ordered
}

# Signal pin boxes of a master as {layer xMin yMin xMax yMax} in database units
proc signal_pin_boxes {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Distance in microns from the south edge (R0) to the farthest signal pin
proc signal_pin_span {master} {
  set top 0
  foreach box [signal_pin_boxes $master] {
    set top [expr {max($top, [lindex $box 4])}]
  }
  return [expr {double($top) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Offset and pitch of the horizontal tracks of a layer, in database units
proc track_pattern_y {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error FLW 112 "no tracks on $layer_name"
  }
  set lines [$grid getGridY]
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# Pin centre heights of a master on one layer, as placed at y = 0 in orient
proc pin_heights {master orient layer_name} {
  set flipped [expr {$orient in {MX R180}}]
  set heights {}
  foreach box [signal_pin_boxes $master] {
    if {[lindex $box 0] ne $layer_name} {
      continue
    }
    set centre [expr {([lindex $box 2] + [lindex $box 4]) / 2}]
    lappend heights [expr {$flipped ? [$master getHeight] - $centre : $centre}]
  }
  return $heights
}

# Pins of a master on a layer that miss the top's tracks with the master at base
proc off_track_pins {master orient layer_name base} {
  lassign [track_pattern_y $layer_name] offset pitch
  set count 0
  foreach height [pin_heights $master $orient $layer_name] {
    if {($base + $height - $offset) % $pitch != 0} {
      incr count
    }
  }
  return $count
}

# Nearest y (microns) at or beyond y, moving up or down, at which the most
# signal pins on horizontal layers sit on the top's tracks. The first pin of
# the most used layer is put on track, and then whole pitches of that layer
# are tried until every layer lines up or the pattern repeats.
proc track_aligned_y {inst orient y direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set tech [[ord::get_db] getTech]

  set counts [dict create]
  foreach box [signal_pin_boxes $master] {
    set layer [$tech findLayer [lindex $box 0]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      dict incr counts [lindex $box 0]
    }
  }
  if {[dict size $counts] == 0} {
    return $y
  }
  set layer_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]

  lassign [track_pattern_y $layer_name] offset pitch
  set base [expr {round($y * $dbu)}]
  set first [lindex [pin_heights $master $orient $layer_name] 0]
  set residue [expr {($base + $first - $offset) % $pitch}]
  set step [expr {$direction eq "down" ? -$pitch : $pitch}]
  if {$direction eq "down"} {
    set base [expr {$base - $residue}]
  } else {
    set base [expr {$base + ($pitch - $residue) % $pitch}]
  }

  set best_base $base
  set best_misses -1
  for {set trial 0} {$trial < 8} {incr trial} {
    set misses 0
    foreach name [dict keys $counts] {
      incr misses [off_track_pins $master $orient $name $base]
    }
    if {$best_misses < 0 || $misses < $best_misses} {
      set best_base $base
      set best_misses $misses
    }
    if {$misses == 0} {
      break
    }
    incr base $step
  }

  set report {}
  foreach name [dict keys $counts] {
    lappend report "[dict get $counts $name] on $name, [off_track_pins $master $orient $name $best_base] off track"
  }
  puts "[$inst getName] $orient: signal pins [join $report {; }]"
  return [expr {double($best_base) / $dbu}]
}
