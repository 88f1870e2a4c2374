name,figure,value
band_beamformer,bench_cycles,64034
band_beamformer,bench_lanes,6
band_beamformer,bench_latency_cycles,106
band_beamformer,bench_range_bin_cycles,1024
band_beamformer,bench_traffic_end_ns,420975
band_beamformer,bench_traffic_start_ns,349713
band_beamformer,cell_area_um2,704702
band_beamformer,core_area_um2,1.43483e+06
band_beamformer,die_area_um2,1.45567e+06
band_beamformer,excepted_endpoints,12
band_beamformer,exceptions,4
band_beamformer,hold_slack_ns,0.067387
band_beamformer,max_delays_ns,46.666
band_beamformer,period_ns,6.666
band_beamformer,power_mw,63.3242
band_beamformer,setup_slack_ns,0.365468
band_beamformer,synth_cells,42648
band_beamformer,timed_endpoints,19136
band_beamformer,wire_length_um,1.97556e+06
hengelo_bf,bench_cycles,64034
hengelo_bf,bench_lanes,6
hengelo_bf,bench_latency_cycles,106
hengelo_bf,bench_range_bin_cycles,1024
hengelo_bf,bench_traffic_end_ns,420975
hengelo_bf,bench_traffic_start_ns,349713
hengelo_bf,cell_area_um2,706747
hengelo_bf,core_area_um2,7.89992e+06
hengelo_bf,die_area_um2,7.93479e+06
hengelo_bf,excepted_endpoints,356
hengelo_bf,exceptions,10
hengelo_bf,hold_slack_ns,0.08999
hengelo_bf,max_delays_ns,66.666
hengelo_bf,period_ns,6.666
hengelo_bf,power_mw,275.046
hengelo_bf,range_bin_lane_cycles,6144
hengelo_bf,setup_slack_ns,0.55453
hengelo_bf,synth_cells,35254
hengelo_bf,timed_endpoints,25810
hengelo_bf,wire_length_um,2.50117e+06
