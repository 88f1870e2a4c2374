name,figure,value
band_beamformer,bench_cycles,74262
band_beamformer,bench_lanes,3
band_beamformer,bench_lanes_latency_cycles,106
band_beamformer,bench_latency_cycles,106
band_beamformer,bench_range_bin_cycles,2048
band_beamformer,bench_traffic_end_ns,489168
band_beamformer,bench_traffic_start_ns,349713
band_beamformer,cell_area_um2,421953
band_beamformer,core_area_um2,983160
band_beamformer,die_area_um2,1.00057e+06
band_beamformer,excepted_endpoints,8
band_beamformer,exceptions,4
band_beamformer,hold_slack_ns,0.091637
band_beamformer,max_delays_ns,46.666
band_beamformer,period_ns,6.666
band_beamformer,power_mw,32.386
band_beamformer,setup_slack_ns,0.453841
band_beamformer,synth_cells,25989
band_beamformer,timed_endpoints,11038
band_beamformer,wire_length_um,1.14133e+06
band_beamformer-eco,bench_cycles,74262
band_beamformer-eco,bench_lanes,3
band_beamformer-eco,bench_lanes_latency_cycles,106
band_beamformer-eco,bench_latency_cycles,106
band_beamformer-eco,bench_range_bin_cycles,2048
band_beamformer-eco,bench_traffic_end_ns,489168
band_beamformer-eco,bench_traffic_start_ns,349713
band_beamformer-eco,cell_area_um2,421882
band_beamformer-eco,core_area_um2,983160
band_beamformer-eco,die_area_um2,1.00057e+06
band_beamformer-eco,excepted_endpoints,8
band_beamformer-eco,exceptions,4
band_beamformer-eco,hold_slack_ns,0.089352
band_beamformer-eco,max_delays_ns,46.666
band_beamformer-eco,period_ns,6.666
band_beamformer-eco,power_mw,32.3369
band_beamformer-eco,setup_slack_ns,0.46781
band_beamformer-eco,synth_cells,26054
band_beamformer-eco,timed_endpoints,11018
band_beamformer-eco,wire_length_um,1.13633e+06
hengelo_bf,bench_cycles,74262
hengelo_bf,bench_lanes,3
hengelo_bf,bench_lanes_latency_cycles,106
hengelo_bf,bench_latency_cycles,106
hengelo_bf,bench_range_bin_cycles,2048
hengelo_bf,bench_traffic_end_ns,489168
hengelo_bf,bench_traffic_start_ns,349713
hengelo_bf,cell_area_um2,728901
hengelo_bf,core_area_um2,5.98081e+06
hengelo_bf,die_area_um2,6.01116e+06
hengelo_bf,excepted_endpoints,348
hengelo_bf,exceptions,10
hengelo_bf,hold_slack_ns,0.088405
hengelo_bf,max_delays_ns,66.666
hengelo_bf,period_ns,6.666
hengelo_bf,power_mw,147.226
hengelo_bf,range_bin_lane_cycles,6144
hengelo_bf,setup_slack_ns,0.2449
hengelo_bf,synth_cells,35744
hengelo_bf,timed_endpoints,26118
hengelo_bf,wire_length_um,2.19669e+06
hengelo_bf-eco,bench_cycles,74262
hengelo_bf-eco,bench_lanes,3
hengelo_bf-eco,bench_lanes_latency_cycles,106
hengelo_bf-eco,bench_latency_cycles,106
hengelo_bf-eco,bench_range_bin_cycles,2048
hengelo_bf-eco,bench_traffic_end_ns,489168
hengelo_bf-eco,bench_traffic_start_ns,349713
hengelo_bf-eco,cell_area_um2,726967
hengelo_bf-eco,core_area_um2,5.98081e+06
hengelo_bf-eco,die_area_um2,6.01116e+06
hengelo_bf-eco,excepted_endpoints,352
hengelo_bf-eco,exceptions,10
hengelo_bf-eco,hold_slack_ns,0.073634
hengelo_bf-eco,max_delays_ns,66.666
hengelo_bf-eco,period_ns,6.666
hengelo_bf-eco,power_mw,146.815
hengelo_bf-eco,range_bin_lane_cycles,6144
hengelo_bf-eco,setup_slack_ns,0.475143
hengelo_bf-eco,synth_cells,35661
hengelo_bf-eco,timed_endpoints,26114
hengelo_bf-eco,wire_length_um,2.15847e+06
