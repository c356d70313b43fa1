name,figure,value
stawell,bench_burst_interval_cycles,8350
stawell,bench_lane_cycles,33234
stawell,bench_power_heavy_end_ns,673853
stawell,bench_power_heavy_start_ns,669588
stawell,bench_power_load_end_ns,919313
stawell,bench_power_load_start_ns,915050
stawell,cell_area_um2,559895
stawell,core_area_um2,5.18419e+06
stawell,die_area_um2,5.46965e+06
stawell,excepted_endpoints,10434
stawell,exceptions,10
stawell,hold_slack_ns,0.039384
stawell,max_delays_ns,16.19
stawell,period_ns,8.695
stawell,power_mw,104.734
stawell,setup_slack_ns,0.996602
stawell,synth_cells,17356
stawell,timed_endpoints,66669
stawell,wire_length_um,3.40263e+06
stawell-eco,bench_burst_interval_cycles,8350
stawell-eco,bench_lane_cycles,33234
stawell-eco,bench_power_heavy_end_ns,673853
stawell-eco,bench_power_heavy_start_ns,669588
stawell-eco,bench_power_load_end_ns,919313
stawell-eco,bench_power_load_start_ns,915050
stawell-eco,cell_area_um2,561187
stawell-eco,core_area_um2,5.18419e+06
stawell-eco,die_area_um2,5.46965e+06
stawell-eco,excepted_endpoints,10434
stawell-eco,exceptions,10
stawell-eco,hold_slack_ns,0.033359
stawell-eco,max_delays_ns,16.19
stawell-eco,period_ns,8.695
stawell-eco,power_mw,104.492
stawell-eco,setup_slack_ns,0.438651
stawell-eco,synth_cells,17219
stawell-eco,timed_endpoints,66608
stawell-eco,wire_length_um,3.63604e+06
stawell_125,bench_burst_interval_cycles,8350
stawell_125,bench_lane_cycles,33234
stawell_125,bench_power_heavy_end_ns,620293
stawell_125,bench_power_heavy_start_ns,616308
stawell_125,bench_power_load_end_ns,846213
stawell_125,bench_power_load_start_ns,842228
stawell_125,cell_area_um2,559895
stawell_125,core_area_um2,5.18419e+06
stawell_125,die_area_um2,5.46965e+06
stawell_125,excepted_endpoints,10434
stawell_125,exceptions,10
stawell_125,hold_slack_ns,0.039384
stawell_125,max_delays_ns,14.8
stawell_125,period_ns,8
stawell_125,power_mw,114.017
stawell_125,setup_slack_ns,0.461602
stawell_125,synth_cells,17356
stawell_125,timed_endpoints,66669
stawell_125,wire_length_um,3.40263e+06
stawell_lane,bench_burst_interval_cycles,8350
stawell_lane,bench_lane_cycles,33234
stawell_lane,bench_power_heavy_end_ns,673853
stawell_lane,bench_power_heavy_start_ns,669588
stawell_lane,bench_power_load_end_ns,919313
stawell_lane,bench_power_load_start_ns,915050
stawell_lane,cell_area_um2,202460
stawell_lane,core_area_um2,438736
stawell_lane,die_area_um2,624270
stawell_lane,excepted_endpoints,0
stawell_lane,exceptions,2
stawell_lane,hold_slack_ns,0.043654
stawell_lane,period_ns,8.695
stawell_lane,power_mw,19.3439
stawell_lane,setup_slack_ns,1.42856
stawell_lane,synth_cells,14151
stawell_lane,timed_endpoints,7077
stawell_lane,wire_length_um,656013
stawell_lane_125,bench_burst_interval_cycles,8350
stawell_lane_125,bench_lane_cycles,33234
stawell_lane_125,bench_power_heavy_end_ns,620293
stawell_lane_125,bench_power_heavy_start_ns,616308
stawell_lane_125,bench_power_load_end_ns,846213
stawell_lane_125,bench_power_load_start_ns,842228
stawell_lane_125,cell_area_um2,202460
stawell_lane_125,core_area_um2,438736
stawell_lane_125,die_area_um2,624270
stawell_lane_125,excepted_endpoints,0
stawell_lane_125,exceptions,2
stawell_lane_125,hold_slack_ns,0.043654
stawell_lane_125,period_ns,8
stawell_lane_125,power_mw,21.0409
stawell_lane_125,setup_slack_ns,0.754558
stawell_lane_125,synth_cells,14151
stawell_lane_125,timed_endpoints,7077
stawell_lane_125,wire_length_um,656013
