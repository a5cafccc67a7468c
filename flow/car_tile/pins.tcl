# Signal pins on the east edge, within PIN_SPAN of the south-east corner

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set bottom [expr {[$die yMin] / double($dbu)}]
set span $::env(PIN_SPAN)

# groups from the corner up
# The map port sits nearest the corner, and the pixel ports face the luma SRAMs.
set groups [list \
  map     {map_req_* map_rsp_*} \
  config  {cfg_* stat_*} \
  control {clk rst_n scan_en test_mode scan_in* scan_out*} \
  pixel   {pix_in_* pix_out_*}]

set members {}
set total 0
foreach {group patterns} $groups {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
        lappend names $name
      }
    }
  }
  set names [lsort -unique -dictionary $names]
  if {![llength $names]} { error "pins: group $group matches no port" }
  dict set members $group $names
  incr total [llength $names]
}

# Every signal pin must belong to a group.
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} { incr signals }
}
if {$signals != $total} { error "pins: $signals signal ports, $total in groups" }

# Each group gets a share of the span by its pin count.
set low [expr {$bottom + 0.5}]
set usable [expr {$span - 0.5}]
foreach {group patterns} $groups {
  set names [dict get $members $group]
  set high [expr {$low + $usable * [llength $names] / double($total)}]
  set_io_pin_constraint -pin_names $names -region [format "right:%.3f-%.3f" $low $high]
  puts "pins: $group [llength $names] pins on the east edge from [format %.2f $low] to [format %.2f $high] um"
  set low $high
}
