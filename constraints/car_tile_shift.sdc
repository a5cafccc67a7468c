# car_tile, scan shift mode (times in ps, loads in fF)
# This file serves the flow and sign-off, and it sources the sign-off command's
# helper for the mean clock arrival. A user of the block reads the stand-alone
# car_tile_shift_ss.sdc and car_tile_shift_ff.sdc of make handoff instead, which
# hold every budget as a number and need no sign-off command.

# periods of the speed grade
# The flow reads copies of this file from build/, so the path starts at the
# project's root.
set project_dir [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : "."}]
source $project_dir/constraints/clocks.tcl

# shift clock
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# test controls
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test mode opens every clock gate, so all chains shift.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Shift keeps the functional budgets, which are far inside the 10 ns period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max 540
set input_min 14
set output_max 540
set output_min -6

# scan chains
set_input_delay {*}$outside -max $input_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]

# functional ports
set functional_in [get_ports {rst_n scan_en test_mode pix_in_valid pix_in_data[*] pix_in_sof pix_in_eol pix_out_ready map_rsp_* cfg_valid cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max $input_max $functional_in
set_input_delay {*}$outside -min $input_min $functional_in
set functional_out [get_ports {pix_in_ready pix_out_valid pix_out_data[*] pix_out_sof pix_out_eol map_req_* cfg_rdata[*] stat_*}]
set_output_delay {*}$outside -max $output_max $functional_out
set_output_delay {*}$outside -min $output_min $functional_out
