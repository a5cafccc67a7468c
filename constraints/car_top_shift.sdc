# car_top, scan shift mode (times in ps, loads in fF)
# This file serves the flow and sign-off, and it sources the sign-off command's
# helper for the mean clock arrival. A user of the block reads the stand-alone
# car_top_shift_ss.sdc and car_top_shift_ff.sdc of make handoff instead, which
# hold every budget as a number and need no sign-off command.

# periods of the speed grade
# The flow reads copies of this file from build/, so the path starts at the
# project's root.
set project_dir [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : "."}]
source $project_dir/constraints/clocks.tcl

# core clock
create_clock -name clk -period $shift_period [get_ports clk]

# AXI clock
# Both clock ports shift at 10 ns and in phase, so the AXI chain and the core
# chains are timed as one domain.
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# resets
# rst_n and axi_rst_n are asynchronous pins that reach only the first stage of
# their two-flop synchronizers. The input delays only tie them to a clock. Their
# paths are bounded to one core period without clock latency, and hold is not
# checked because the synchronizer takes the pin at any time.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# pixel input, west edge
set pixel_in [get_ports {pix_in_valid pix_in_data[*] pix_in_stripe[*] pix_in_sof pix_in_eol}]
set_input_delay {*}$core_outside -max 350 $pixel_in
set_input_delay {*}$core_outside -min 0 $pixel_in
set_output_delay {*}$core_outside -max 350 [get_ports pix_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pix_in_ready]

# pixel output, east edge
set pixel_out [get_ports {pix_out_valid pix_out_data[*] pix_out_stripe[*] pix_out_sof pix_out_eol}]
set_output_delay {*}$core_outside -max 500 $pixel_out
set_output_delay {*}$core_outside -min 0 $pixel_out
set_input_delay {*}$core_outside -max 500 [get_ports pix_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pix_out_ready]

# side information, north edge
set side_in [get_ports {side_valid side_data[*]}]
set_input_delay {*}$core_outside -max 550 $side_in
set_input_delay {*}$core_outside -min 0 $side_in
set_output_delay {*}$core_outside -max 550 [get_ports side_ready]
set_output_delay {*}$core_outside -min 0 [get_ports side_ready]

# AXI4-Lite, north edge
set axi_in [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$axi_outside -max 800 $axi_in
set_input_delay {*}$axi_outside -min 0 $axi_in
set_output_delay {*}$axi_outside -max 800 $axi_out
set_output_delay {*}$axi_outside -min 0 $axi_out

# scan, south edge
# Chains 0 to 18 shift on clk and chain 19 on axi_clk.
set scan_core_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max 500 $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max 500 $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$axi_outside -max 500 [get_ports {scan_in[19]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$axi_outside -max 500 [get_ports {scan_out[19]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[19]}]
