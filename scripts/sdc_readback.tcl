# A hand-off SDC read into a fresh timer with the level's netlist and one
# corner's libraries. Any message while it is read fails the check.

set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt {RVT LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_$::env(READBACK_CORNER)_nldm_2*.lib*] {
    read_liberty $file
  }
}
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_LEVEL)

puts "readback: start"
if {[catch { read_sdc $::env(READBACK_SDC) } message]} {
  puts "readback: error $message"
  exit 1
}
puts "readback: end"

# The constraints must also reach the design.
set clocks [llength [all_clocks]]
set inputs [llength [get_ports -quiet [all_inputs]]]
puts "readback: $clocks clocks, $inputs inputs"
if {$clocks == 0} {
  puts "readback: error no clock defined"
  exit 1
}
report_checks -path_delay max -group_path_count 1 -format end
