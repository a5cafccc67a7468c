# car_tile, the layout flow's constraints (times in ps, loads in fF)
source $::env(PROJECT_DIR)/constraints/car_tile_func.sdc

# Both test controls are left free, so that placement buffers them and hold
# repair also sees the shift paths. Sign-off holds them in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The SRAMs have a typical-only view, so their fast-corner hold is an
# estimate. Repair gives their inputs 10 ps more hold margin than flops, on
# the macros' clock pins, which carry the check.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
set_clock_uncertainty -hold 18 $sram_clock_pins
