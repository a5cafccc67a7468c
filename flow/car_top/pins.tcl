# Pin sides of car_top

source [file join [file dirname [info script]] floorplan_util.tcl]

# Port bits whose names match a pattern, in bus order
proc port_bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    set index -1
    regexp {\[(\d+)\]$} $name -> index
    lappend found [list [regsub {\[\d+\]$} $name ""] $index $name]
  }
  return [lmap entry [lsort -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
}

# Only short groups are kept in bus order, because a group needs unbroken
# slots and the M5 straps cut the north and south edges every 5.4 um.
proc pin_group {edge low high patterns {ordered 0}} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[port_bits $pattern]
  }
  set region [format "%s:%.3f-%.3f" $edge $low $high]
  set_io_pin_constraint -pin_names $names -region $region
  if {$ordered} {
    set_io_pin_constraint -pin_names $names -group -order
  }
  puts "car_top pins: [llength $names] on $region"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {double([[$block getDieArea] dx]) / $dbu}]
set tile_master [[lindex [instances_of car_tile] 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set centre [expr {$side / 2.0}]

# Pixel ports in the plain channels at the centre line
# Track alignment can move each tile up to 0.4 um into the channel, and the
# pins keep 1 um from the tile edges on top of that.
set channel_low [expr {$tile_height + 1.4}]
set channel_high [expr {$side - $tile_height - 1.4}]
pin_group left $channel_low $channel_high \
  {pix_in_valid pix_in_ready pix_in_sof pix_in_eol pix_in_stripe* pix_in_data*} 1
pin_group right $channel_low $channel_high \
  {pix_out_valid pix_out_ready pix_out_sof pix_out_eol pix_out_stripe* pix_out_data*} 1

# Side information and AXI over the north end of the column
set column_low [expr {$tile_width + 2.0}]
set column_high [expr {$side - $tile_width - 2.0}]
pin_group top $column_low [expr {$centre - 1.0}] {side_valid side_ready side_data*}
pin_group top [expr {$centre + 1.0}] $column_high \
  {axi_aw* axi_w* axi_b* axi_ar* axi_rdata* axi_rresp* axi_rvalid axi_rready}

# Clocks at the middle of the south edge, resets and test beside them
place_pin -pin_name clk -layer M5 -location [list $centre 0] -force_to_die_boundary
place_pin -pin_name axi_clk -layer M5 -location [list [expr {$centre + 2.0}] 0] -force_to_die_boundary
pin_group bottom $column_low [expr {$centre - 1.0}] {rst_n axi_rst_n scan_en test_mode scan_in*}
pin_group bottom [expr {$centre + 3.0}] $column_high {scan_out*}
