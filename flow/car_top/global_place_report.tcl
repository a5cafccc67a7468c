# Timing and picture input after global placement of car_top

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
