# SRAMs in a row along the north edge of the core, in back-to-back pairs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(SRAM_CHANNEL) * $dbu)}]

# macros by master
set feature {}
set luma {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  switch [$master getName] {
    fakeram_256x128 { lappend feature $inst }
    fakeram_256x64  { lappend luma $inst }
    default { error "macros: no place for [$inst getName] ([$master getName])" }
  }
}
if {[llength $feature] != 2 || [llength $luma] != 2} {
  error "macros: expected two feature and two luma SRAMs, found [llength $feature] and [llength $luma]"
}
set feature [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $feature]
set luma [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $luma]

# Pins of an SRAM are on its west edge in R0 and on its east edge in MY.
# From the west: a wiring strip, the feature pair, a middle channel of twice
# the strip, the luma pair and a wiring strip at the east edge. The strips
# take a quarter each of the width that the SRAMs leave, so the row cut
# beside the SRAMs clears them whole and leaves no row too short for a tap.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set width [[[lindex $feature 0] getMaster] getWidth]
set strip [expr {(([$core dx] - 4 * $width) / 4 / $site_width) * $site_width}]
if {$strip < $channel} {
  error "macros: core width [expr {[$core dx] / double($dbu)}] um leaves strips of [expr {$strip / double($dbu)}] um, under SRAM_CHANNEL"
}
set middle [expr {2 * $strip}]

# The SRAM pins are on M4, and the router reaches only those on a track, so
# each SRAM is lowered from the core's top edge until its pins are on one.
set tech [[ord::get_db] getTech]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
proc pin_centre {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  error "macros: [$master getName] has no M4 pin"
}

set x [expr {[$core xMin] + $strip}]
set slots [list [lindex $feature 0] R0 [lindex $feature 1] MY \
                [lindex $luma 0] R0 [lindex $luma 1] MY]
foreach {inst orient} $slots {
  set height [[$inst getMaster] getHeight]
  set x_snap $x
  if {$orient eq "R0"} {
    set x_snap [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  }
  set y [expr {[$core yMax] - $height}]
  set centre [pin_centre [$inst getMaster]]
  set y_snap [expr {$y - (($y + $centre - $m4_origin) % $m4_pitch)}]
  $inst setOrient $orient
  $inst setLocation $x_snap $y_snap
  $inst setPlacementStatus FIRM
  puts [format "macros: %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x_snap / double($dbu)}] [expr {$y_snap / double($dbu)}] $orient]
  set x [expr {$x_snap + $width}]
  if {$inst eq [lindex $feature 1]} { set x [expr {$x + $middle}] }
}
