# Clock gates that drive an SRAM's clock pin alone
# The gate drives the macro pin (25 fF) and the wire to it with no tree of
# its own, so it is made an ICGx4, as strong as a leaf buffer. It is moved to
# the pin and legalized at the nearest free site: in the tile that is the
# macro's south end, 86 um from the pin, as the tree's leaf buffer was in
# release 1.3.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
    $gate swapMaster $strong
    lassign [$pin getAvgXY] found x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr count
  }
}
puts "macro_clock_gates: $count SRAM clock gates made ICGx4 and placed toward their pins"
if {$count > 0} {
  detailed_placement
  check_placement
}
