# Rows are cut beside each SRAM far enough to clear the wiring strips at the
# core edges and half of each channel between SRAMs, so no row is left too
# short for a tap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set spans [lsort -integer -index 0 $spans]
set gap [expr {max([lindex $spans 0 0] - [$core xMin], [$core xMax] - [lindex $spans end 1])}]
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
  set gap [expr {max($gap, ([lindex $right 0] - [lindex $left 1] + 1) / 2)}]
}
set halo_x [expr {$gap / double($dbu)}]
puts "tapcell: rows cut [format %.3f $halo_x] um beside the SRAMs"

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $::env(SRAM_HALO_Y)
