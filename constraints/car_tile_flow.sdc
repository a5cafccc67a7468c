# car_tile, the layout flow's constraints (times in ps, loads in fF)
source $::env(PROJECT_DIR)/constraints/car_tile_func.sdc

# Both test controls are left free, so that placement buffers them and hold
# repair also sees the shift paths. Sign-off holds them in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
