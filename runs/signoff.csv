name,figure,value
car_tile,bench_columns,31
car_tile,bench_pixels_per_cycle,0.6615
car_tile,cell_area_um2,5234.79
car_tile,core_area_um2,10575.6
car_tile,die_area_um2,15692
car_tile,excepted_endpoints,0
car_tile,exceptions,4
car_tile,hold_slack_ns,0.010088
car_tile,period_ns,0.909
car_tile,power_mw,20.1862
car_tile,setup_slack_ns,0.040683
car_tile,synth_cells,27659
car_tile,timed_endpoints,27332
car_tile,wire_length_um,185173
car_top,bench_columns,31
car_top,bench_pixels_per_cycle,0.6615
car_top,cell_area_um2,6466.01
car_top,core_area_um2,101678
car_top,die_area_um2,101678
car_top,excepted_endpoints,8
car_top,exceptions,8
car_top,hold_slack_ns,0.008535
car_top,max_delays_ns,1
car_top,period_ns,1
car_top,power_mw,179.554
car_top,setup_slack_ns,0.063171
car_top,synth_cells,32389
car_top,throughput_ratio,0.981581
car_top,timed_endpoints,40316
car_top,wire_length_um,455762
car_top_eco,bench_columns,31
car_top_eco,bench_pixels_per_cycle,0.6615
car_top_eco,cell_area_um2,6606.46
car_top_eco,core_area_um2,93580.9
car_top_eco,die_area_um2,93580.9
car_top_eco,excepted_endpoints,8
car_top_eco,exceptions,8
car_top_eco,hold_slack_ns,0.003896
car_top_eco,max_delays_ns,0.909
car_top_eco,period_ns,0.909
car_top_eco,power_mw,117.34
car_top_eco,setup_slack_ns,0.033168
car_top_eco,synth_cells,32167
car_top_eco,throughput_ratio,0.981581
car_top_eco,timed_endpoints,40374
car_top_eco,wire_length_um,461563
