# car_tile, functional mode (times in ps, loads in fF)
# This file serves the flow and sign-off, and it sources the sign-off command's
# helper for the mean clock arrival. A user of the block reads the stand-alone
# car_tile_func_ss.sdc and car_tile_func_ff.sdc of make handoff instead, which
# hold every budget as a number and need no sign-off command.

# periods of the speed grade
# The flow reads copies of this file from build/, so the path starts at the
# project's root.
set project_dir [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : "."}]
source $project_dir/constraints/clocks.tcl

# core clock
create_clock -name clk -period $core_period [get_ports clk]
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
# Functional mode: scan shift and the clock gates' test enable are held off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode is off, so the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers. The minimum
# delays sit 6 ps under the budget to keep hold margin for flat timing.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max 540
set input_min 14
set output_max 540
set output_min -6

# reset
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# pixel input
set pixel_in [get_ports {pix_in_valid pix_in_data[*] pix_in_sof pix_in_eol}]
set_input_delay {*}$outside -max $input_max $pixel_in
set_input_delay {*}$outside -min $input_min $pixel_in
set_output_delay {*}$outside -max $output_max [get_ports pix_in_ready]
set_output_delay {*}$outside -min $output_min [get_ports pix_in_ready]

# pixel output
set pixel_out [get_ports {pix_out_valid pix_out_data[*] pix_out_sof pix_out_eol}]
set_output_delay {*}$outside -max $output_max $pixel_out
set_output_delay {*}$outside -min $output_min $pixel_out
set_input_delay {*}$outside -max $input_max [get_ports pix_out_ready]
set_input_delay {*}$outside -min $input_min [get_ports pix_out_ready]

# map port
set map_request [get_ports {map_req_valid map_req_addr[*]}]
set_output_delay {*}$outside -max $output_max $map_request
set_output_delay {*}$outside -min $output_min $map_request
set map_response [get_ports {map_rsp_valid map_rsp_data[*]}]
set_input_delay {*}$outside -max $input_max $map_response
set_input_delay {*}$outside -min $input_min $map_response

# configuration and status
set config_in [get_ports {cfg_valid cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max $input_max $config_in
set_input_delay {*}$outside -min $input_min $config_in
set status_out [get_ports {cfg_rdata[*] stat_row_done stat_error}]
set_output_delay {*}$outside -max $output_max $status_out
set_output_delay {*}$outside -min $output_min $status_out

# scan
set scan_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $input_max $scan_in
set_input_delay {*}$outside -min $input_min $scan_in
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
