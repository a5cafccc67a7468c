# Clock figures shared by the car_top clock scripts

# Mean of the early and late rising clk arrival at a pin, in ps
proc rise_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 121 "no rising clk arrival at $pin in corner $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Tile insertion delay by corner (slow, fast) in ps, from a file that gives
# one figure a corner, such as "ss 221.9"
proc tile_insertion {file} {
  set insertion {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp -nocase {\m(ss|slow|ff|fast)\M\D*([0-9]+(\.[0-9]+)?)} $line -> corner value]} {
      dict set insertion [expr {[string match -nocase {[sS]*} $corner] ? "slow" : "fast"}] $value
    }
  }
  close $handle
  foreach corner {slow fast} {
    if {![dict exists $insertion $corner]} {
      utl::error FLW 122 "$file gives no $corner insertion delay"
    }
  }
  return $insertion
}

# Clock gate that drives a clock pin's net, else ""
proc clock_gate_of {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
