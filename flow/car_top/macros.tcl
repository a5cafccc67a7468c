# Tile and map bank placement of car_top

source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side [expr {double([$die dx]) / $dbu}]

set tiles [instances_of car_tile]
set banks [instances_of fakeram_256x128]
if {[llength $tiles] != 4 || [llength $banks] != 8} {
  utl::error FLW 101 "car_top needs 4 tiles and 8 map banks, found [llength $tiles] and [llength $banks]"
}

set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Tiles in the corners
# Each copy is turned so that its pin corner (south-east in R0) faces the die
# centre. Track alignment moves a tile inwards by at most 0.4 um, so the plain
# channels stay at most 10 um.
set column_left $tile_width
set column_right [expr {$side - $tile_width}]
set tile_places [list \
  0 R0   0.0           [expr {$side - $tile_height}] down \
  1 MY   $column_right [expr {$side - $tile_height}] down \
  2 MX   0.0           0.0                           up \
  3 R180 $column_right 0.0                           up]
foreach {index orient x y direction} $tile_places {
  set inst [lindex $tiles $index]
  set y [track_aligned_y $inst $orient $y $direction]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Middle band
# It spans the tile pin corners of the north and the south tiles with 2 um to
# spare, so that no tile pin faces the back of a bank.
set channel [expr {$side - 2 * $tile_height}]
set pin_span [signal_pin_span $tile_master]
set band_half [expr {max(25.0, $channel / 2 + $pin_span + 2.0)}]
set centre [expr {$side / 2.0}]
set band_low [expr {$centre - $band_half}]
set band_high [expr {$centre + $band_half}]

# Bank places across the column
# Two facing pairs a row, pins in the channel between the two banks of a pair.
# The halo is kept on the tile side and between the backs of the two pairs.
set halo 2.0
set column_width [expr {$column_right - $column_left}]
set pin_channel [expr {($column_width - 4 * $bank_width - 4 * $halo) / 2.0}]
if {$pin_channel < 8.0} {
  utl::error FLW 102 [format "column of %.2f um leaves %.2f um bank pin channels" $column_width $pin_channel]
}
set x0 [expr {$column_left + $halo}]
set x1 [expr {$x0 + $bank_width + $pin_channel}]
set x2 [expr {$x1 + $bank_width + 2 * $halo}]
set x3 [expr {$x2 + $bank_width + $pin_channel}]

# Banks 0 to 3 north of the band, 4 to 7 south of it
# Read data pins lie on the low end of the bank edge in R0, so the south row is
# flipped to keep them next to the band.
set bank_places [list \
  0 MY   $x0 $band_high  1 R0 $x1 $band_high \
  2 MY   $x2 $band_high  3 R0 $x3 $band_high \
  4 R180 $x0 [expr {$band_low - $bank_height}]  5 MX $x1 [expr {$band_low - $bank_height}] \
  6 R180 $x2 [expr {$band_low - $bank_height}]  7 MX $x3 [expr {$band_low - $bank_height}]]
foreach {index orient x y} $bank_places {
  set inst [lindex $banks $index]
  set direction [expr {$y > $centre ? "up" : "down"}]
  set y [track_aligned_y $inst $orient $y $direction]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

puts [format "car_top floorplan: die %.3f um, tile %.3f x %.3f um, column %.3f um" \
  $side $tile_width $tile_height $column_width]
puts [format "car_top floorplan: band %.3f to %.3f um, bank pin channels %.3f um, tile pin span %.3f um" \
  $band_low $band_high $pin_channel $pin_span]
