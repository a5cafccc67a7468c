# Extra hold margin for repair in the flow, appended to the flow's SDC only.
# The pixel input paths from the west pins to the distributor are short, and
# after extraction they kept the least hold slack of the top (+3.5 ps at FF
# on pix_in_data[35] in release 1.1). Setup has more than half a cycle to
# spare there, so repair sees those inputs arrive 15 ps earlier than the
# specification's minimum input delay. The scan inputs of the top's own
# chains reach their first flop as directly and get the same margin.
set_input_delay {*}$core_outside -min -15 $pixel_in
set_input_delay {*}$core_outside -min -15 [get_ports {scan_in[16] scan_in[17] scan_in[18]}]
set_input_delay {*}$axi_outside -min -15 [get_ports {scan_in[19]}]

# The side inputs go straight to the holding register at the north pins,
# and their paths must fit a narrow window. Hold repair put six or seven
# buffers on each (about 170 ps at SS) and left 17 to 28 ps of hold at FF
# (run A2), and flat timing, which counts the budget from a mean arrival that
# takes in the tiles' registers, reads their setup about 25 ps worse than the
# top alone (runs A3 and A4). Repair therefore sees them 5 ps later for hold
# and 25 ps later for setup than the specification's input delays (run A5).
set_input_delay {*}$core_outside -min 5 $side_in
set_input_delay {*}$core_outside -max 575 $side_in

# The SoC may bring axi_clk to its pin up to 40 ps away from clk, either
# way. Paths between the two clocks are repaired against 40 ps more hold
# uncertainty, so that their slack at FF covers that skew after extraction.
set_clock_uncertainty -hold 48 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 48 -from [get_clocks axi_clk] -to [get_clocks clk]

# The bank SRAMs have a typical-only view, so their fast-corner hold is an
# estimate (release 1.2 kept +9.6 ps at bank 6's ce_in). Repair gives their
# inputs 10 ps more hold margin than flops, on the macros' clock pins, which
# carry the check.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
set_clock_uncertainty -hold 18 $sram_clock_pins
