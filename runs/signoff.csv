name,figure,value
stawell,bench_burst_interval_cycles,8350
stawell,bench_lane_cycles,33234
stawell,bench_power_heavy_end_ns,673853
stawell,bench_power_heavy_start_ns,669588
stawell,bench_power_load_end_ns,919313
stawell,bench_power_load_start_ns,915050
stawell,cell_area_um2,569747
stawell,core_area_um2,5.18419e+06
stawell,die_area_um2,5.46965e+06
stawell,excepted_endpoints,10516
stawell,exceptions,10
stawell,hold_slack_ns,0.026575
stawell,max_delays_ns,16.19
stawell,period_ns,8.695
stawell,power_mw,106.222
stawell,setup_slack_ns,0.965421
stawell,synth_cells,17544
stawell,timed_endpoints,67170
stawell,wire_length_um,3.47905e+06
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
stawell_125,cell_area_um2,569747
stawell_125,core_area_um2,5.18419e+06
stawell_125,die_area_um2,5.46965e+06
stawell_125,excepted_endpoints,10516
stawell_125,exceptions,10
stawell_125,hold_slack_ns,0.026575
stawell_125,max_delays_ns,14.8
stawell_125,period_ns,8
stawell_125,power_mw,115.635
stawell_125,setup_slack_ns,0.430421
stawell_125,synth_cells,17544
stawell_125,timed_endpoints,67170
stawell_125,wire_length_um,3.47905e+06
stawell_eco,bench_burst_interval_cycles,8350
stawell_eco,bench_lane_cycles,33234
stawell_eco,bench_power_heavy_end_ns,673853
stawell_eco,bench_power_heavy_start_ns,669588
stawell_eco,bench_power_load_end_ns,919313
stawell_eco,bench_power_load_start_ns,915050
stawell_eco,cell_area_um2,570456
stawell_eco,core_area_um2,5.18419e+06
stawell_eco,die_area_um2,5.46965e+06
stawell_eco,excepted_endpoints,10494
stawell_eco,exceptions,12
stawell_eco,hold_slack_ns,0.032437
stawell_eco,max_delays_ns,16.19
stawell_eco,multicycles,3
stawell_eco,period_ns,8.695
stawell_eco,power_mw,105.89
stawell_eco,setup_slack_ns,-1.49089
stawell_eco,synth_cells,17375
stawell_eco,timed_endpoints,66956
stawell_eco,wire_length_um,3.46095e+06
stawell_eco_125,bench_burst_interval_cycles,8350
stawell_eco_125,bench_lane_cycles,33234
stawell_eco_125,bench_power_heavy_end_ns,620293
stawell_eco_125,bench_power_heavy_start_ns,616308
stawell_eco_125,bench_power_load_end_ns,846213
stawell_eco_125,bench_power_load_start_ns,842228
stawell_eco_125,cell_area_um2,570456
stawell_eco_125,core_area_um2,5.18419e+06
stawell_eco_125,die_area_um2,5.46965e+06
stawell_eco_125,excepted_endpoints,10494
stawell_eco_125,exceptions,12
stawell_eco_125,hold_slack_ns,0.032437
stawell_eco_125,max_delays_ns,14.8
stawell_eco_125,multicycles,3
stawell_eco_125,period_ns,8
stawell_eco_125,power_mw,115.289
stawell_eco_125,setup_slack_ns,-2.16488
stawell_eco_125,synth_cells,17375
stawell_eco_125,timed_endpoints,66956
stawell_eco_125,wire_length_um,3.46095e+06
stawell_lane,bench_burst_interval_cycles,8350
stawell_lane,bench_lane_cycles,33234
stawell_lane,bench_power_heavy_end_ns,673853
stawell_lane,bench_power_heavy_start_ns,669588
stawell_lane,bench_power_load_end_ns,919313
stawell_lane,bench_power_load_start_ns,915050
stawell_lane,cell_area_um2,204060
stawell_lane,core_area_um2,438736
stawell_lane,die_area_um2,624270
stawell_lane,excepted_endpoints,0
stawell_lane,exceptions,2
stawell_lane,hold_slack_ns,0.032296
stawell_lane,period_ns,8.695
stawell_lane,power_mw,19.4145
stawell_lane,setup_slack_ns,1.37347
stawell_lane,synth_cells,14151
stawell_lane,timed_endpoints,7125
stawell_lane,wire_length_um,656571
stawell_lane_125,bench_burst_interval_cycles,8350
stawell_lane_125,bench_lane_cycles,33234
stawell_lane_125,bench_power_heavy_end_ns,620293
stawell_lane_125,bench_power_heavy_start_ns,616308
stawell_lane_125,bench_power_load_end_ns,846213
stawell_lane_125,bench_power_load_start_ns,842228
stawell_lane_125,cell_area_um2,204060
stawell_lane_125,core_area_um2,438736
stawell_lane_125,die_area_um2,624270
stawell_lane_125,excepted_endpoints,0
stawell_lane_125,exceptions,2
stawell_lane_125,hold_slack_ns,0.032296
stawell_lane_125,period_ns,8
stawell_lane_125,power_mw,21.1175
stawell_lane_125,setup_slack_ns,0.699466
stawell_lane_125,synth_cells,14151
stawell_lane_125,timed_endpoints,7125
stawell_lane_125,wire_length_um,656571
